// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #0.357 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // Pins and data start unknown; only the handshake controls are held
  logic         core_rst_n = 1'bx;
  logic         fabric_rst_n = 1'bx;
  logic         s_axis_trace_tvalid = 1'b0;
  wire          s_axis_trace_tready;
  logic [255:0] s_axis_trace_tdata = 'x;
  logic [31:0]  s_axis_trace_tkeep = 'x;
  logic         s_axis_trace_tlast = 1'bx;
  wire          m_axis_row_tvalid;
  logic         m_axis_row_tready = 1'b1;
  wire  [255:0] m_axis_row_tdata;
  wire          m_axis_row_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  cavern_mts dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .s_axis_trace_tvalid (s_axis_trace_tvalid),
    .s_axis_trace_tready (s_axis_trace_tready),
    .s_axis_trace_tdata  (s_axis_trace_tdata),
    .s_axis_trace_tkeep  (s_axis_trace_tkeep),
    .s_axis_trace_tlast  (s_axis_trace_tlast),
    .m_axis_row_tvalid   (m_axis_row_tvalid),
    .m_axis_row_tready   (m_axis_row_tready),
    .m_axis_row_tdata    (m_axis_row_tdata),
    .m_axis_row_tlast    (m_axis_row_tlast),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Outputs are judged from the fifth edge after the pins fell, one edge
  // after every register has certainly been reset
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  bit core_acted = 1'b0;
  bit fabric_acted = 1'b0;
  int unknown = 0;
  int samples = 0;
  int rows = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_low_edges++;
    if (core_low_edges >= 5)
      core_acted = 1'b1;
    if (core_acted) begin
      samples++;
      if ($isunknown({s_axis_trace_tready, m_axis_row_tvalid, m_axis_row_tlast})) begin
        unknown++;
        if (unknown <= 10)
          $display("%0t unknown core output: tready %b tvalid %b tlast %b", $realtime,
                   s_axis_trace_tready, m_axis_row_tvalid, m_axis_row_tlast);
      end
      if (m_axis_row_tvalid === 1'b1 && m_axis_row_tready)
        rows++;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b0)
      fabric_low_edges++;
    if (fabric_low_edges >= 5)
      fabric_acted = 1'b1;
    if (fabric_acted) begin
      samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        unknown++;
        if (unknown <= 10)
          $display("%0t unknown fabric output: hreadyout %b hresp %b irq %b", $realtime,
                   ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  // Inputs change 0.1 ns after the edge, away from the sampling flops
  task automatic ahb_access(bit write, bit [11:0] addr, bit [31:0] data);
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwdata = write ? data : 'x;
    do
      @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1);
  endtask

  initial begin
    int waited;

    // Both resets from an unknown start, clocks running
    #5.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #20.1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // Registers and one short chunk after the resets
    ahb_access(1'b0, 12'h000, '0);
    ahb_access(1'b1, 12'h008, 32'h1F);
    ahb_access(1'b0, 12'h00C, '0);
    waited = 0;
    while (s_axis_trace_tready !== 1'b1 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    #0.1;
    s_axis_trace_tvalid = 1'b1;
    s_axis_trace_tdata = {128'h0000_0000_0000_0001_0000_0002_0000_0040, 128'h0000_0001_0000_0005_0000_0001_0000_0040};
    s_axis_trace_tkeep = 32'hFFFF_FFFF;
    s_axis_trace_tlast = 1'b1;
    do
      @(posedge core_clk);
    while (s_axis_trace_tready !== 1'b1 && waited++ < 800);
    #0.1;
    s_axis_trace_tvalid = 1'b0;
    s_axis_trace_tdata = 'x;
    s_axis_trace_tkeep = 'x;
    s_axis_trace_tlast = 1'bx;
    repeat (600) @(posedge core_clk);
    ahb_access(1'b0, 12'h010, '0);
    ahb_access(1'b0, 12'h018, '0);
    repeat (20) @(posedge fabric_clk);

    $display("xcheck: %0d samples, %0d unknown, %0d rows", samples, unknown, rows);
    if (unknown != 0 || samples == 0)
      $error("control outputs unknown after reset");
    else if (rows != 2)
      $error("the chunk after reset gave %0d rows, expected 2", rows);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
