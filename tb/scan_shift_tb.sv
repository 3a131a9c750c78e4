// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 300;
  localparam int CLOCKS = 2;
  localparam int CORE = 0;
  localparam int FABRIC = 1;

  // The fabric clock runs slower than the core clock, so a flop on the wrong
  // clock drops or repeats bits and its chain fails.
  localparam realtime PERIOD[CLOCKS] = '{10.0, 13.0};
  localparam string CLOCK_NAME[CLOCKS] = '{"core_clk", "fabric_clk"};

  // Design under test
  logic [CLOCKS-1:0] clocks = '0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  cavern_mts dut (
    .core_clk            (clocks[CORE]),
    .core_rst_n          (1'b0),
    .fabric_clk          (clocks[FABRIC]),
    .fabric_rst_n        (1'b0),
    .s_axis_trace_tvalid (1'b0),
    .s_axis_trace_tready (),
    .s_axis_trace_tdata  (256'd0),
    .s_axis_trace_tkeep  (32'd0),
    .s_axis_trace_tlast  (1'b0),
    .m_axis_row_tvalid   (),
    .m_axis_row_tready   (1'b0),
    .m_axis_row_tdata    (),
    .m_axis_row_tlast    (),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'd0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd0),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (),
    .ahb_hrdata          (),
    .ahb_hresp           (),
    .irq                 (),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Expected chains
  int length[CHAINS];
  int domain[CHAINS];
  int bits;
  bit sent[CHAINS][];
  logic seen[CHAINS][];

  task automatic read_chains();
    string path;
    string clock_name;
    int file;
    int index;
    int size;
    int found = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    length = '{default: -1};
    while ($fscanf(file, "chain %d %s %d\n", index, clock_name, size) == 3) begin
      if (index < 0 || index >= CHAINS || length[index] != -1 || size < 1)
        $fatal(1, "scan: bad line for chain %0d in %s", index, path);
      if (clock_name == CLOCK_NAME[CORE])
        domain[index] = CORE;
      else if (clock_name == CLOCK_NAME[FABRIC])
        domain[index] = FABRIC;
      else
        $fatal(1, "scan: chain %0d is on unknown clock %s", index, clock_name);
      length[index] = size;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "scan: %s lists %0d chains, expected %0d", path, found, CHAINS);
  endtask

  // Pattern
  // Each chain gets its own xorshift stream to tell crossed chains apart.
  task automatic make_streams();
    int longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    bits = longest + MARGIN;
    foreach (sent[chain]) begin
      bit [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      sent[chain] = new[bits];
      seen[chain] = new[bits + 1];
      for (int n = 0; n < bits; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][n] = state[0];
      end
    end
  endtask

  // Shift
  // Sample n is taken after n rising edges and before scan bit n is applied.
  // A chain of length L shows bit n - L there.
  task automatic shift(int clock);
    for (int n = 0; n <= bits; n++) begin
      foreach (length[chain]) begin
        if (domain[chain] != clock)
          continue;
        seen[chain][n] = scan_out[chain];
        if (n < bits)
          scan_in[chain] = sent[chain][n];
      end
      if (n == bits)
        break;
      #(PERIOD[clock] / 2.0) clocks[clock] = 1'b1;
      #(PERIOD[clock] / 2.0) clocks[clock] = 1'b0;
    end
  endtask

  // Check
  function automatic int mismatches(int chain, int source, int delay, bit invert, int limit);
    int count = 0;
    for (int n = delay; n <= bits && count < limit; n++)
      if (seen[chain][n] !== (sent[source][n - delay] ^ invert))
        count++;
    return count;
  endfunction

  function automatic int unknowns(int chain, int from);
    int count = 0;
    for (int n = from; n <= bits; n++)
      if ($isunknown(seen[chain][n]))
        count++;
    return count;
  endfunction

  function automatic string polarity(bit invert);
    return invert ? "inverted" : "not inverted";
  endfunction

  // A failing output is compared with each stream at each delay that leaves
  // at least 32 bits.
  function automatic string diagnose(int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay <= bits - 31; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (mismatches(chain, source, delay, invert, 1) == 0)
            return $sformatf("the stream of chain %0d arrives after %0d bits, %s", source, delay,
                             polarity(invert));
    return "no stream arrives at any delay";
  endfunction

  initial begin
    automatic int passed = 0;
    automatic int failed = 0;

    read_chains();
    make_streams();
    $display("scan: %0d bits into each of %0d chains", bits, CHAINS);

    fork
      shift(CORE);
      shift(FABRIC);
    join

    foreach (length[chain]) begin
      automatic bit invert = length[chain] % 2;
      automatic int wrong = mismatches(chain, chain, length[chain], invert, bits);
      automatic string name = $sformatf("chain %2d on %s, length %0d, %s", chain,
                                        CLOCK_NAME[domain[chain]], length[chain], polarity(invert));
      if (wrong == 0) begin
        passed++;
        $display("%s: pass", name);
      end else begin
        failed++;
        $error("%s: FAIL, %0d of %0d bits wrong and %0d unknown, %s", name, wrong,
               bits - length[chain] + 1, unknowns(chain, length[chain]), diagnose(chain));
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
