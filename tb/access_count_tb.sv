// SRAM access count run: every macro access judged by chunk, buffer, macro and pass
`timescale 1ns/1ps

module access_count_tb;

  localparam int CHUNK_LIMIT = 2048;
  localparam int MACROS = 24;
  localparam int BANKS = 8;
  localparam real CORE_PERIOD = 0.714;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real WATCHDOG_NS = 150000.0;

  localparam logic [31:0] TKEEP_FULL = 32'hFFFF_FFFF;
  localparam logic [31:0] TKEEP_HALF = 32'h0000_FFFF;

  // The reset takes hold at the third rising edge after the pin falls, so the
  // registers behind it clear at the fourth. The same holds after the pin rises.
  localparam int RESET_CLEAR_EDGE = 4;

  // Roles and passes. Pass 0 is the fill.
  localparam int ROLE_P = 0;
  localparam int ROLE_S = 1;
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int PASS_DONE = 4;

  // Reasons for an access outside a chunk
  localparam int WHY_RESET = 0;
  localparam int WHY_IDLE = 1;
  localparam int WHY_FREE = 2;

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Design under test
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         s_axis_trace_tvalid = 1'b0;
  wire          s_axis_trace_tready;
  logic [255:0] s_axis_trace_tdata = '0;
  logic [31:0]  s_axis_trace_tkeep = '0;
  logic         s_axis_trace_tlast = 1'b0;
  wire          m_axis_row_tvalid;
  logic         m_axis_row_tready = 1'b0;
  wire  [255:0] m_axis_row_tdata;
  wire          m_axis_row_tlast;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;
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
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'b00),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'b010),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .scan_en             (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  // Block size as built, for the run lengths of the passes
  int sort_block;

  initial sort_block = dut.SORT_BLOCK;

  // Macro enables at the SRAM wrappers
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;

  for (genvar k = 0; k < MACROS; k++) begin : g_probe
    assign macro_ce[k] = dut.u_chunk_buffers.g_sram[k].u_sram.ce;
    assign macro_we[k] = dut.u_chunk_buffers.g_sram[k].u_sram.we;
  end

  // Pass sequencer events
  wire       fill_take = dut.u_pass_seq.fill_take;
  wire [1:0] fill_buffer = dut.u_pass_seq.fill_buffer;
  wire       pass_start = dut.u_pass_seq.pass_start;
  wire [1:0] pass_num = dut.u_pass_seq.pass_num;
  wire [1:0] pass_src = dut.u_pass_seq.pass_src;
  wire [1:0] pass_dst = dut.u_pass_seq.pass_dst;
  wire       pass_done = dut.u_pass_seq.pass_done;

  // Mismatch reporting
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("%t MISMATCH %s", $realtime, message);
  endfunction

  // Random numbers (xorshift64)
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned rand64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(rand64() % 100) < percent;
  endfunction

  // Names
  function automatic string buffer_name(int buffer);
    string name;
    case (buffer)
      0: name = "A";
      1: name = "B";
      2: name = "C";
      default: name = "none";
    endcase
    return name;
  endfunction

  function automatic string role_name(int role);
    string name;
    name = role == ROLE_P ? "(P)" : "(S)";
    return name;
  endfunction

  function automatic string kind_name(int kind);
    string name;
    name = kind == WRITE ? "writes" : "reads";
    return name;
  endfunction

  function automatic string why_name(int why);
    string name;
    case (why)
      WHY_RESET: name = "while the core was in reset";
      WHY_IDLE: name = "while the core held no chunk";
      default: name = "while its buffer held no chunk";
    endcase
    return name;
  endfunction

  function automatic string pass_name(int pass);
    string name;
    if (pass == 0)
      name = "fill";
    else
      name = $sformatf("pass %0d", pass);
    return name;
  endfunction

  // Records of a chunk that land in a bank, with position q of run j in bank (q + j) mod 8
  function automatic int striped(int records, int run_length, int bank);
    int count = 0;
    for (int q = 0; q < records; q++)
      if ((q + q / run_length) % BANKS == bank)
        count++;
    return count;
  endfunction

  // Chunks as the ports see them
  class chunk_t;
    int id;
    int records;
    int rows;
    int pass;
    int buffer[2];
    bit dropped;
    bit compared;
    int count[2][5][2][BANKS];
  endclass

  chunk_t chunks[$];
  chunk_t open_chunk;
  chunk_t take_queue[$];
  chunk_t merge_queue[$];
  chunk_t row_queue[$];
  chunk_t merging;
  chunk_t holder[3];
  int holder_role[3];
  int chunk_ids = 0;

  // Expected accesses of a chunk, by role, pass, kind and bank
  function automatic int expected(chunk_t chunk, int role, int pass, int kind, int bank);
    int run1 = sort_block;
    int run2 = 8 * sort_block;
    int run3 = 64 * sort_block;
    if (role == ROLE_P && pass == 0 && kind == WRITE) return striped(chunk.records, run1, bank);
    if (role == ROLE_P && pass == 1 && kind == READ) return striped(chunk.records, run1, bank);
    if (role == ROLE_S && pass == 1 && kind == WRITE) return striped(chunk.records, run2, bank);
    if (role == ROLE_S && pass == 2 && kind == READ) return striped(chunk.records, run2, bank);
    if (role == ROLE_P && pass == 2 && kind == WRITE) return striped(chunk.records, run3, bank);
    if (role == ROLE_P && pass == 3 && kind == READ) return striped(chunk.records, run3, bank);
    return 0;
  endfunction

  // Totals over the run
  longint measured_total = 0;
  longint expected_total = 0;
  int chunks_compared = 0;
  int chunks_dropped = 0;
  int outside_accesses[MACROS][3];
  realtime outside_first[MACROS][3];

  // Compare one role of a chunk, or bound it for a chunk that a reset dropped
  function automatic void compare_role(chunk_t chunk, int role);
    int buffer = chunk.buffer[role];
    for (int pass = 0; pass < PASS_DONE; pass++)
      for (int kind = 0; kind < 2; kind++) begin
        string line = "";
        bit any = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          int got = chunk.count[role][pass][kind][bank];
          int want = expected(chunk, role, pass, kind, bank);
          checks++;
          if (!chunk.dropped) begin
            measured_total += got;
            expected_total += want;
          end
          if (chunk.dropped && got > want)
            fail($sformatf("dropped chunk %0d (%0d records) buffer %s macro %0d (bank %0d) %s %s: measured %0d, expected at most %0d",
                           chunk.id, chunk.records, buffer_name(buffer), 8 * buffer + bank, bank,
                           pass_name(pass), kind_name(kind), got, want));
          if (!chunk.dropped && got != want)
            fail($sformatf("chunk %0d (%0d records) buffer %s macro %0d (bank %0d) %s %s: measured %0d, expected %0d",
                           chunk.id, chunk.records, buffer_name(buffer), 8 * buffer + bank, bank,
                           pass_name(pass), kind_name(kind), got, want));
          if (got != 0 || want != 0)
            any = 1'b1;
          line = {line, $sformatf(" %4d", got)};
        end
        if (any && !chunk.dropped)
          $display("access: chunk %0d %4d records  %s %s %-7s %-6s%s", chunk.id, chunk.records,
                   buffer_name(buffer), role_name(role), pass_name(pass), kind_name(kind), line);
      end
  endfunction

  // Access outside any chunk, by macro and reason
  function automatic void note_outside(int macro, int why);
    if (outside_accesses[macro][why] == 0)
      outside_first[macro][why] = $realtime;
    outside_accesses[macro][why]++;
  endfunction

  // Core reset as the pin gives it
  int core_low_edges = 0;
  int core_high_edges = RESET_CLEAR_EDGE;
  bit core_cleared = 1'b0;
  bit live = 1'b0;

  function automatic void drop_all();
    foreach (chunks[i])
      if (chunks[i].pass != PASS_DONE || chunks[i].rows < chunks[i].records) begin
        if (!chunks[i].dropped && chunks[i].records > 0) begin
          chunks_dropped++;
          $display("access: core reset drops chunk %0d of %0d records in %s", chunks[i].id, chunks[i].records,
                   chunks[i].buffer[ROLE_P] < 0 ? "no buffer" : pass_name(chunks[i].pass));
        end
        chunks[i].dropped = 1'b1;
      end
    for (int buffer = 0; buffer < 3; buffer++) begin
      if (holder[buffer] != null && !holder[buffer].compared)
        compare_role(holder[buffer], holder_role[buffer]);
      holder[buffer] = null;
    end
    take_queue.delete();
    merge_queue.delete();
    row_queue.delete();
    merging = null;
    open_chunk = null;
  endfunction

  // Ports: beats, rows and the reset pin, at the rising edge
  typedef struct packed {
    bit [255:0] data;
    bit [31:0] keep;
    bit last;
  } beat_t;

  beat_t source_q[$];
  int source_pct = 100;
  int sink_pct = 100;

  function automatic void take_beat(beat_t beat);
    int added = beat.keep == TKEEP_FULL ? 2 : (beat.keep == TKEEP_HALF && beat.last) ? 1 : 0;
    if (open_chunk == null) begin
      open_chunk = new;
      open_chunk.id = chunk_ids++;
      open_chunk.pass = 0;
      open_chunk.buffer = '{-1, -1};
      chunks.push_back(open_chunk);
    end
    if (open_chunk.records == 0 && added > 0) begin
      take_queue.push_back(open_chunk);
      row_queue.push_back(open_chunk);
    end
    open_chunk.records += added;
    if (open_chunk.records == 0 && beat.last) begin
      open_chunk.pass = PASS_DONE;
      $display("access: chunk %0d has no records and may take no buffer", open_chunk.id);
    end
    if (beat.last || open_chunk.records >= CHUNK_LIMIT)
      open_chunk = null;
  endfunction

  function automatic void take_row(bit last);
    chunk_t chunk;
    if (row_queue.size() == 0) begin
      fail("row with no chunk outstanding");
      return;
    end
    chunk = row_queue[0];
    chunk.rows++;
    checks++;
    if (last != (chunk.rows == chunk.records))
      fail($sformatf("chunk %0d (%0d records): tlast %0d on row %0d", chunk.id, chunk.records, last, chunk.rows));
    if (chunk.rows == chunk.records) begin
      if (chunk.pass != PASS_DONE)
        fail($sformatf("chunk %0d: last row accepted before its pass 3 ended", chunk.id));
      void'(row_queue.pop_front());
    end
  endfunction

  always @(posedge core_clk) begin : ports
    bit beat_taken;
    bit row_taken;
    beat_taken = s_axis_trace_tvalid && s_axis_trace_tready;
    row_taken = m_axis_row_tvalid && m_axis_row_tready;

    if (!core_rst_n) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == RESET_CLEAR_EDGE) begin
        core_cleared = 1'b1;
        live = 1'b1;
        drop_all();
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < RESET_CLEAR_EDGE)
        core_high_edges++;
      if (core_high_edges == RESET_CLEAR_EDGE)
        core_cleared = 1'b0;
    end

    if (beat_taken && source_q.size() > 0)
      void'(source_q.pop_front());
    if (live && !core_cleared) begin
      if (row_taken)
        take_row(m_axis_row_tlast);
      if (beat_taken)
        take_beat('{s_axis_trace_tdata, s_axis_trace_tkeep, s_axis_trace_tlast});
    end else if (beat_taken) begin
      fail("trace beat accepted in reset");
    end

    if (!core_rst_n) begin
      s_axis_trace_tvalid <= 1'b0;
      m_axis_row_tready <= 1'b0;
    end else begin
      if (s_axis_trace_tvalid && !beat_taken) begin
        s_axis_trace_tvalid <= 1'b1;
      end else if (source_q.size() > 0 && chance(source_pct)) begin
        s_axis_trace_tvalid <= 1'b1;
        s_axis_trace_tdata <= source_q[0].data;
        s_axis_trace_tkeep <= source_q[0].keep;
        s_axis_trace_tlast <= source_q[0].last;
      end else begin
        s_axis_trace_tvalid <= 1'b0;
      end
      m_axis_row_tready <= chance(sink_pct);
    end
  end

  // Macro accesses and pass events, sampled mid-cycle. An enable seen here is
  // an access at the next rising edge.
  always @(negedge core_clk) begin : accesses
    bit idle;
    int buffer;
    int bank;
    chunk_t chunk;
    idle = row_queue.size() == 0 && take_queue.size() == 0 && merging == null && merge_queue.size() == 0;
    for (int k = 0; k < MACROS; k++) begin
      buffer = k / BANKS;
      bank = k % BANKS;
      if (!live || macro_ce[k] !== 1'b1)
        continue;
      if (core_cleared)
        note_outside(k, WHY_RESET);
      else if (idle)
        note_outside(k, WHY_IDLE);
      else if (holder[buffer] == null)
        note_outside(k, WHY_FREE);
      else
        holder[buffer].count[holder_role[buffer]][holder[buffer].pass][macro_we[k] ? WRITE : READ][bank]++;
    end

    if (live && !core_cleared) begin
      if (fill_take) begin
        if (take_queue.size() == 0) begin
          fail($sformatf("buffer %s taken with no chunk waiting for one", buffer_name(fill_buffer)));
        end else if (fill_buffer > 2 || holder[fill_buffer] != null) begin
          fail($sformatf("chunk %0d took buffer %s, which holds a chunk", take_queue[0].id, buffer_name(fill_buffer)));
          void'(take_queue.pop_front());
        end else begin
          chunk = take_queue.pop_front();
          chunk.buffer[ROLE_P] = fill_buffer;
          holder[fill_buffer] = chunk;
          holder_role[fill_buffer] = ROLE_P;
          merge_queue.push_back(chunk);
        end
      end

      if (pass_start) begin
        case (pass_num)
          2'd1: begin
            if (merging != null || merge_queue.size() == 0) begin
              fail("pass 1 started with no chunk waiting or with a merge in progress");
            end else begin
              merging = merge_queue.pop_front();
              if (pass_src != merging.buffer[ROLE_P])
                fail($sformatf("chunk %0d pass 1 reads buffer %s, filled in %s", merging.id,
                               buffer_name(pass_src), buffer_name(merging.buffer[ROLE_P])));
              if (pass_dst > 2 || holder[pass_dst] != null) begin
                fail($sformatf("chunk %0d pass 1 writes buffer %s, which holds a chunk", merging.id, buffer_name(pass_dst)));
              end else begin
                merging.buffer[ROLE_S] = pass_dst;
                holder[pass_dst] = merging;
                holder_role[pass_dst] = ROLE_S;
              end
              merging.pass = 1;
            end
          end
          2'd2: begin
            if (merging == null || merging.pass != 1) begin
              fail("pass 2 started without pass 1");
            end else begin
              if (pass_src != merging.buffer[ROLE_S] || pass_dst != merging.buffer[ROLE_P])
                fail($sformatf("chunk %0d pass 2 from %s to %s", merging.id, buffer_name(pass_src), buffer_name(pass_dst)));
              merging.pass = 2;
            end
          end
          2'd3: begin
            if (merging == null || merging.pass != 2) begin
              fail("pass 3 started without pass 2");
            end else begin
              if (pass_src != merging.buffer[ROLE_P])
                fail($sformatf("chunk %0d pass 3 reads %s", merging.id, buffer_name(pass_src)));

              // The scratch buffer is free from the start of pass 3
              merging.pass = 3;
              compare_role(merging, ROLE_S);
              if (merging.buffer[ROLE_S] >= 0)
                holder[merging.buffer[ROLE_S]] = null;
            end
          end
          default: fail($sformatf("pass %0d started", pass_num));
        endcase
      end

      if (pass_done && merging != null && merging.pass == 3) begin
        compare_role(merging, ROLE_P);
        merging.compared = 1'b1;
        merging.pass = PASS_DONE;
        holder[merging.buffer[ROLE_P]] = null;
        chunks_compared++;
        merging = null;
      end
    end
  end

  // Stimulus
  function automatic bit [127:0] random_record();
    return {rand64(), rand64()};
  endfunction

  task automatic send_chunk(int count);
    for (int i = 0; i < count; i += 2) begin
      bit last = i + 2 >= count;
      if (i + 1 < count)
        source_q.push_back('{{random_record(), random_record()}, TKEEP_FULL, last});
      else
        source_q.push_back('{{rand64(), rand64(), random_record()}, TKEEP_HALF, last});
    end
  endtask

  // A chunk of no records: one illegal beat with tlast
  task automatic send_empty_chunk();
    source_q.push_back('{{4{rand64()}}, 32'h0000_0000, 1'b1});
  endtask

  // Whole blocks, then a last beat that carries no record
  task automatic send_chunk_empty_end(int count);
    for (int i = 0; i < count; i += 2)
      source_q.push_back('{{random_record(), random_record()}, TKEEP_FULL, 1'b0});
    source_q.push_back('{{4{rand64()}}, 32'h0000_0001, 1'b1});
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!s_axis_trace_tready) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        fail("s_axis_trace_tready did not rise after the reset");
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 200000);
    int waited = 0;
    while (source_q.size() > 0 || s_axis_trace_tvalid || row_queue.size() > 0 || merging != null) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("timeout with %0d chunks and %0d beats outstanding", row_queue.size(), source_q.size()));
        return;
      end
    end
    repeat (100) @(posedge core_clk);
  endtask

  task automatic wait_beats(int count);
    int target = count;
    while (source_q.size() > 0 && target > 0) begin
      int queued = source_q.size();
      @(posedge core_clk);
      target -= queued - source_q.size();
    end
  endtask

  task automatic wait_rows(int count);
    int seen = 0;
    while (seen < count && (row_queue.size() > 0 || source_q.size() > 0)) begin
      @(posedge core_clk);
      if (m_axis_row_tvalid && m_axis_row_tready)
        seen++;
    end
  endtask

  // The pin changes away from the clock edges
  task automatic core_reset_pulse(int low_cycles);
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b0;
    source_q.delete();
    s_axis_trace_tvalid = 1'b0;
    m_axis_row_tready = 1'b0;
    repeat (low_cycles) @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int low_cycles);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.3);
    fabric_rst_n = 1'b0;
    repeat (low_cycles) @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.3);
    fabric_rst_n = 1'b1;
  endtask

  // A beat is offered in the first cycle after the reset and held until tready rises
  task automatic restart(int low_cycles, int count);
    core_reset_pulse(low_cycles);
    send_chunk(count);
    s_axis_trace_tvalid = 1'b1;
    s_axis_trace_tdata = source_q[0].data;
    s_axis_trace_tkeep = source_q[0].keep;
    s_axis_trace_tlast = source_q[0].last;
    wait_ready();
  endtask

  task automatic run_test();
    int lengths[] = '{1, 17, 300, 2047, 2048, 2, 16, 15, 2048};

    // Both resets, then the configuration lands and tready rises
    repeat (8) @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.3);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_ready();

    // Chunk lengths, back to back with the sink ready
    $display("access: lengths");
    sink_pct = 100;
    source_pct = 100;
    foreach (lengths[i]) begin
      send_chunk(lengths[i]);
      if (i == 3)
        send_empty_chunk();
      if (i == 5)
        send_chunk_empty_end(32);
    end
    wait_idle();

    // Back-pressure at both ports
    $display("access: back-pressure");
    sink_pct = 30;
    source_pct = 60;
    send_chunk(2048);
    send_chunk(129);
    send_chunk(2048);
    send_empty_chunk();
    send_chunk(7);
    wait_idle();

    // Core resets in mid-traffic: during input, during the merge, with the
    // output stalled and with rows flowing, each followed by fresh chunks
    $display("access: resets");
    sink_pct = 100;
    source_pct = 90;
    send_chunk(2048);
    send_chunk(300);
    send_chunk(2048);
    wait_beats(700);
    restart(4, 2048);
    send_chunk(33);
    wait_idle();

    send_chunk(2048);
    send_chunk(5);
    wait_beats(1030);
    repeat (3000) @(posedge core_clk);
    restart(4, 301);
    wait_idle();

    sink_pct = 0;
    send_chunk(2048);
    send_chunk(2048);
    repeat (9000) @(posedge core_clk);
    sink_pct = 100;
    restart(40, 64);
    wait_idle();

    send_chunk(2048);
    send_chunk(1000);
    wait_rows(1500);
    restart(4, 2048);

    // A fabric reset alone leaves the core's chunks as they are
    wait_beats(200);
    fabric_reset_pulse(6);
    send_chunk(99);
    wait_idle();
  endtask

  // Run control
  bit finished = 1'b0;

  // Accesses outside a chunk are listed in full, past the limit on mismatch lines
  function automatic void finish_run();
    int outside = 0;
    if (finished)
      return;
    finished = 1'b1;
    for (int k = 0; k < MACROS; k++)
      for (int why = 0; why < 3; why++)
        if (outside_accesses[k][why] > 0) begin
          outside += outside_accesses[k][why];
          errors++;
          $display("%t MISMATCH macro %0d (buffer %s bank %0d): %0d accesses %s, the first at %0.3f ns",
                   $realtime, k, buffer_name(k / BANKS), k % BANKS, outside_accesses[k][why],
                   why_name(why), outside_first[k][why]);
        end
    foreach (chunks[i])
      if (!chunks[i].dropped && chunks[i].records > 0 && !chunks[i].compared)
        fail($sformatf("chunk %0d (%0d records) did not finish", chunks[i].id, chunks[i].records));
    $display("access: %0d chunks compared, %0d dropped by a reset, %0d accesses measured against %0d expected, %0d outside a chunk",
             chunks_compared, chunks_dropped, measured_total, expected_total, outside);
    $display("run access_count: %0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in the access count run", errors);
    end
    $finish;
  endfunction

  always @(posedge fabric_clk)
    if ($realtime > WATCHDOG_NS) begin
      fail($sformatf("watchdog: run passed %0.0f ns", WATCHDOG_NS));
      finish_run();
    end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    run_test();
    finish_run();
  end

endmodule
