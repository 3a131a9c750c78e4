diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,7 +1,7 @@
 Testbench
 =========
 
-The testbench ``cavern_mts_tb`` is written from the interface document (Cavern-MTS interface). It keeps its own model of every chunk in SystemVerilog queues, checks each row and the register map as they happen, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. A run is chosen with ``+test=NAME`` and ``+seed=N``. ``make bench`` builds it under ``build/bench`` (``BENCH_DIR`` moves it) and runs the list in ``tb/bench.mk``, each run in its own process. ``design.json`` gives the sign-off command the same list. ``make model`` checks the Python model in ``model/`` against the expected rows in ``tests/cases``, and the ``cases`` run feeds the same case files to the design. ``xcheck_tb`` is the short four-state reset check, run by ``make xcheck`` (see ``tools/``). ``access_count_tb`` is a second top that counts the SRAM accesses (see SRAM access counts).
+The testbench ``cavern_mts_tb`` is written from the interface document (Cavern-MTS interface). It keeps its own model of every chunk in SystemVerilog queues, checks each row and the register map as they happen, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. A run is chosen with ``+test=NAME`` and ``+seed=N``, and ``+case_dir=DIR`` moves the case files of the ``cases`` run from ``tests/cases``. ``make bench`` builds it under ``build/bench`` (``BENCH_DIR`` moves it) and runs the list in ``tb/bench.mk``, each run in its own process. ``design.json`` gives the sign-off command the same list. ``make model`` checks the Python model in ``model/`` against the expected rows in ``tests/cases``, and the ``cases`` run feeds the same case files to the design. ``xcheck_tb`` is the short four-state reset check, run by ``make xcheck`` (see ``tools/``). ``access_count_tb`` is a second top that counts the SRAM accesses (see SRAM access counts).
 
 Where the document gives no bound, we wait 64 ``fabric_clk`` cycles for a ``CONFIG`` write to land, and we read snapshot and ``STATUS`` figures with 4 cycles of slack over the stated 32 and 8.
 
@@ -17,19 +17,19 @@
    * - ``workload``
      - full chunks back to back, short chunks each followed by a full one, then sequential scans up and down, with the sink always ready; checks the chunk time and the row rate exactly and polls ``STATUS`` throughout; prints ``FIGURE chunk_cycles``
    * - ``random``, seed 3
-     - random lengths and keys, changing sink stalls and source gaps
+     - random lengths and keys, changing sink stalls and source gaps, then null closing beats behind a chunk that ``LENGTH`` ended and against a low ``tready`` with three chunks held
    * - ``errors``
-     - every error class, W1C, ``irq``, an event and a clear in the same cycle
+     - every error class, W1C, ``irq``, an event and a clear in the same cycle, and the null closing beat (see Null closing beat)
    * - ``registers``
      - register map and bus rules, then ``CORE_BUSY`` snapshot by snapshot
    * - ``reset_core``
-     - core reset alone in mid-traffic, at the minimum length and longer
+     - core reset alone in mid-traffic, at the minimum length and longer, and with null closing beats around it
    * - ``reset_fabric``
-     - fabric reset alone while a chunk is accepted, with accesses in every tail cycle
+     - fabric reset alone while a chunk is accepted, with accesses in every tail cycle, and with null closing beats around it
    * - ``reset_handshake``
      - resets placed in every cycle of the configuration and snapshot handshakes
    * - ``reset_both``, seed 5
-     - both pins together after random pin and bus activity
+     - both pins together after random pin and bus activity, then a null closing beat in the first cycle after they end
    * - ``cases``
      - the files in ``tests/cases``, checked against their expected rows
    * - ``reset_random``, seeds 11, 12 and 13
@@ -55,6 +55,36 @@
 
 The registers run first holds 200 rows at a stalled sink for three windows. It then runs 120 rounds in which a chunk of one record follows a chunk of 64. The lone row reaches the continuity stages after the output has drained, and the sink holds it once it is offered. Before commit ``0e4ca08`` these stages did not count toward ``CORE_BUSY``, so a snapshot taken while the row sat there read 0 although the block held a row. Only about one round in twenty takes a snapshot in those two cycles, and each round starts after a random number of core cycles. On the RTL before that commit the registers run fails at seed 1 (four such snapshots), and it failed at each of seeds 1 to 12 with 2 to 8 of them. The check stays at the register map, because the sign-off command does not let a bench reach inside the design.
 
+Null closing beat
+-----------------
+
+Release 1.4 makes a beat with ``tkeep`` all zero and ``tlast`` high a null closing beat, which ends its chunk with no record and no error. The bench takes such a beat as closing the open chunk, or as an empty chunk of its own, and records no event for it. ERROR is read after every group of null beats, so a ``TKEEP`` from any one of them shows.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - run
+     - null closing beats
+   * - ``errors``
+     - alone and twice in a row; after 2 to 34 records (odd and even beat counts, a whole block of 16, a block and a pair); after an odd record in a one-record beat without ``tlast``, with ``ERROR`` cleared between that beat and the null beat; beats whose lower half of ``tkeep`` is zero but whose upper half is not (``FFFF_0000``, ``0001_0000``, ``8000_0000``), which must still set ``TKEEP``
+   * - ``random``
+     - straight after a chunk that ``LENGTH`` ended at 2,048 records; offered while ``tready`` is low because three chunks are held, the run checking that it waits, followed by a second null beat on its own
+   * - ``reset_core``
+     - offered in the first cycle after a core reset ends and held until ``tready`` rises; 37 core resets whose pin falls from three beats before a null beat is accepted to 180 cycles after, past the snapshot that would carry an error of that beat
+   * - ``reset_fabric``
+     - offered in the first core cycle after a fabric reset ends; 8 fabric resets around a null beat in mid-traffic
+   * - ``reset_both``
+     - offered in the first core cycle after both resets end
+   * - ``cases``
+     - ``null``, ``null_odd`` and ``null_upper`` in ``tests/cases``, which the model checks too
+
+These cases add about 3 s of simulation to the runs and a minute to the build.
+
+Every beat before the last of a chunk carries two records, so a chunk that a null beat closes always holds an even number of records. We take the odd case as a source whose odd last record went out in a one-record beat without ``tlast``. That beat stays illegal, sets ``TKEEP`` and loses its record, and only the null beat behind it is new.
+
+Two cases of release 1.3 expected ``TKEEP`` from a beat with ``tkeep`` zero and ``tlast``, the interrupt steps of the ``registers`` run and the error held through the resets of ``reset_core``. Both keep that beat, now check that ``ERROR`` stays clear after it, and send an illegal beat (``tkeep`` of ``0000_0001`` with ``tlast``) behind it for the ``TKEEP`` that the rest of the case uses. The closing beat of ``busy_dropped`` is now a null beat too, and its expected result is unchanged, since the illegal beat ahead of it sets ``TKEEP``.
+
 Random start
 ------------
 
diff -ru a/tb/cavern_mts_tb.sv b/tb/cavern_mts_tb.sv
--- a/tb/cavern_mts_tb.sv
+++ b/tb/cavern_mts_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [31:0] CONFIG_MASK = 32'h07FF_1F01;
   localparam logic [31:0] TKEEP_FULL = 32'hFFFF_FFFF;
   localparam logic [31:0] TKEEP_HALF = 32'h0000_FFFF;
+  localparam logic [31:0] TKEEP_NONE = 32'h0000_0000;
 
   localparam logic [4:0] ERR_TS = 5'h01;
   localparam logic [4:0] ERR_ADDR = 5'h02;
@@ -54,6 +55,7 @@
 
   // Run settings
   string test_name = "workload";
+  string case_dir = "tests/cases";
   longint unsigned seed = 1;
   real core_period = 0.714;
   real watchdog_ns = 200000.0;
@@ -524,6 +526,7 @@
 
   function automatic void take_beat(beat_t beat);
     bit legal = beat.keep == TKEEP_FULL || (beat.keep == TKEEP_HALF && beat.last);
+    bit null_closing = beat.keep == TKEEP_NONE && beat.last;
     beats_accepted++;
     last_beat_time = $realtime;
 
@@ -546,7 +549,7 @@
       open_records.push_back(beat.data[96:0]);
       if (beat.keep == TKEEP_FULL)
         open_records.push_back(beat.data[224:128]);
-    end else begin
+    end else if (!null_closing) begin
       error_event(ERR_TKEEP);
       last_tkeep_time = $realtime;
     end
@@ -1357,6 +1360,30 @@
     send_records(records);
   endtask
 
+  // Records that raise no error, without tlast on their last beat
+  task automatic send_random_open(int count);
+    bit [127:0] records[$];
+    for (int i = 0; i < count; i++)
+      records.push_back(random_record(0, 0, 0, 30'd0));
+    send_records(records, 1'b0);
+  endtask
+
+  task automatic push_null();
+    push_beat({4{rand64()}}, TKEEP_NONE, 1'b1);
+  endtask
+
+  // The source holds back until the beat at its head is driven here, in the
+  // core cycle after the caller's edge
+  task automatic offer_head_beat();
+    @(posedge core_clk);
+    #(core_period * 0.3);
+    s_axis_trace_tvalid = 1'b1;
+    s_axis_trace_tdata = source_q[0].data;
+    s_axis_trace_tkeep = source_q[0].keep;
+    s_axis_trace_tlast = source_q[0].last;
+    source_hold = 1'b0;
+  endtask
+
   // A consistent memory trace in execution order: timestamps rise, reads
   // return the last value written, and most words are touched again
   bit [31:0] trace_memory[1024];
@@ -1479,6 +1506,7 @@
     end
     sink_ready_pct = 100;
     source_valid_pct = 100;
+    check_null_held();
     check_settled();
   endtask
 
@@ -1654,10 +1682,114 @@
     reg_write(ADDR_IRQ_ENABLE, 32'h1E);
     expect_irq_step(1'b1, 1'b0);
     reg_write(ADDR_ERROR, 32'h1F);
+    check_null_beats();
     check_set_wins();
     check_settled();
   endtask
 
+  // Null closing beats: no record, no error, and the chunk ends there.
+  // ERROR is read after each group, so a TKEEP from any one of them shows.
+  task automatic check_null_beats();
+    int counts[] = '{2, 4, 6, 8, 16, 18, 32, 34};
+    bit [31:0] upper[] = '{32'hFFFF_0000, 32'h0001_0000, 32'h8000_0000};
+    longint chunks_start;
+    longint rows_start;
+    wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    chunks_start = chunk_count;
+    rows_start = row_count;
+
+    // Alone, twice, then a chunk of one record
+    push_null();
+    push_null();
+    send_random_chunk(1, 0, 0, 0);
+    wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    reg_expect(ADDR_CHUNK_COUNT, 32'(chunks_start + 1));
+    reg_expect(ADDR_ROW_COUNT, 32'(rows_start + 1));
+
+    // After an odd and an even number of beats, a whole block and a block and a pair
+    foreach (counts[i]) begin
+      send_random_open(counts[i]);
+      push_null();
+    end
+    wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    reg_expect(ADDR_CHUNK_COUNT, 32'(chunks_start + 1 + counts.size()));
+
+    // After an odd number of records. The one-record beat without tlast stays
+    // illegal and its record is dropped. ERROR is cleared once that beat has
+    // been reported, so a TKEEP from the null beat behind it shows again.
+    for (int i = 0; i < 3; i++) begin
+      send_random_open(counts[i]);
+      push_beat({rand64(), rand64(), random_record(0, 0, 0, 30'd0)}, TKEEP_HALF, 1'b0);
+      while (source_q.size() > 0 || s_axis_trace_tvalid)
+        @(posedge fabric_clk);
+      wait_fabric(SNAPSHOT_WINDOW + 4);
+      reg_expect(ADDR_ERROR, ERR_TKEEP);
+      reg_write(ADDR_ERROR, 32'h08);
+      push_null();
+      wait_quiet();
+      reg_expect(ADDR_ERROR, 0);
+    end
+
+    // A zero lower half with tlast stays illegal while the upper half is not zero
+    foreach (upper[i]) begin
+      send_random_open(4);
+      push_beat({4{rand64()}}, upper[i], 1'b1);
+      wait_quiet();
+      reg_expect(ADDR_ERROR, ERR_TKEEP);
+      reg_write(ADDR_ERROR, 32'h08);
+    end
+    reg_expect(ADDR_ERROR, 0);
+  endtask
+
+  // Null closing beats behind a chunk that LENGTH ended, and against a low
+  // tready with three chunks held
+  task automatic check_null_held();
+    longint chunks_start;
+    wait_quiet();
+    reg_write(ADDR_ERROR, 32'h1F);
+    reg_expect(ADDR_ERROR, 0);
+
+    // Straight after a chunk that LENGTH ended at 2,048 records
+    chunks_start = chunk_count;
+    send_ascending(CHUNK_LIMIT, 32'hA_0000, 1'b0);
+    push_null();
+    send_ascending(6, 32'hB_0000);
+    wait_quiet();
+    reg_expect(ADDR_ERROR, ERR_LENGTH);
+    reg_expect(ADDR_CHUNK_COUNT, 32'(chunks_start + 2));
+    reg_write(ADDR_ERROR, 32'h10);
+
+    // Offered while tready is low because three chunks are held. The input
+    // register takes the two beats ahead of it, and the null beat after it
+    // is a chunk of its own.
+    chunks_start = chunk_count;
+    sink_ready_pct = 0;
+    for (int i = 0; i < 3; i++)
+      send_random_chunk(CHUNK_LIMIT, 0, 0, 0);
+    send_random_open(4);
+    push_null();
+    push_null();
+    send_random_chunk(6, 0, 0, 0);
+    for (int waited = 0; !(s_axis_trace_tvalid && !s_axis_trace_tready && s_axis_trace_tkeep == TKEEP_NONE
+                           && s_axis_trace_tlast); waited++) begin
+      @(posedge core_clk);
+      if (waited > 20000) begin
+        fail("null beat never offered against a low tready");
+        break;
+      end
+    end
+    expect_equal("chunks holding buffers while the null beat waits", held_chunks, 3);
+    wait_fabric(100);
+    expect_equal("null beat still waiting", s_axis_trace_tvalid && !s_axis_trace_tready, 1);
+    sink_ready_pct = 100;
+    wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    reg_expect(ADDR_CHUNK_COUNT, 32'(chunks_start + 5));
+  endtask
+
   // An event and a clear of the same bit in one cycle. One row raises
   // TS_ORDER and READ_MISMATCH in the same snapshot, irq on READ_MISMATCH
   // alone shows the edge where the snapshot landed, and a clear of TS_ORDER
@@ -1866,6 +1998,9 @@
     wait_fabric(4);
     push_beat({4{rand64()}}, 32'h0000_0000, 1);
     wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    push_beat({4{rand64()}}, 32'h0000_0001, 1);
+    wait_quiet();
     reg_expect(ADDR_ERROR, ERR_TKEEP);
     reg_write(ADDR_IRQ_ENABLE, 32'h08);
     expect_irq_step(1'b0, 1'b1);
@@ -1939,6 +2074,9 @@
     push_beat({4{rand64()}}, 32'h0000_0000, 1);
     send_random_chunk(30, 0, 0, 0);
     wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    push_beat({4{rand64()}}, 32'h0000_0001, 1);
+    wait_quiet();
     reg_expect(ADDR_ERROR, ERR_TKEEP);
 
     for (int round = 0; round < 4; round++) begin
@@ -1993,10 +2131,54 @@
     reg_expect(ADDR_CHUNK_COUNT, 0);
     reg_expect(ADDR_ROW_COUNT, 0);
     expect_equal("irq keeps TKEEP through the core reset", irq, 1);
+    reg_write(ADDR_ERROR, 32'h1F);
+    check_null_core_reset();
     send_random_chunk(300, 4, 4, 0);
     check_settled();
   endtask
 
+  // Null closing beats and core resets. ERROR is clear before, so a TKEEP
+  // from a null beat that the block took before the reset would stay.
+  task automatic check_null_core_reset();
+    wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+
+    // Offered in the first cycle after the reset ends, and held until tready rises
+    source_hold = 1'b1;
+    core_reset_pulse(CORE_RESET_MINIMUM);
+    push_null();
+    send_random_chunk(6, 0, 0, 0);
+    repeat (RESET_EDGES - 1) @(posedge core_clk);
+    offer_head_beat();
+    expect_equal("core reset ended before the null beat", core_held, 0);
+    wait_core_ready();
+    wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    reg_expect(ADDR_CHUNK_COUNT, 1);
+    reg_expect(ADDR_ROW_COUNT, 6);
+
+    // The pin falls from three beats before the null beat to 16 cycles after
+    // it, then every 10 cycles to 180, past the snapshot that would carry an
+    // error of the beat to ERROR
+    source_valid_pct = 100;
+    for (int offset = 0; offset <= 180; offset += (offset < 20) ? 1 : 10) begin
+      int beats_start = beats_accepted;
+      send_random_open(40);
+      push_null();
+      send_random_chunk(6, 0, 0, 0);
+      while (beats_accepted < beats_start + 17)
+        @(posedge core_clk);
+      repeat (offset) @(posedge core_clk);
+      core_reset_pulse(CORE_RESET_MINIMUM);
+      wait_core_ready();
+      send_random_chunk(2, 0, 0, 0);
+      wait_quiet();
+      reg_expect(ADDR_ERROR, 0);
+      reg_expect(ADDR_CHUNK_COUNT, 1);
+      reg_expect(ADDR_ROW_COUNT, 2);
+    end
+  endtask
+
   // Run 6: fabric reset alone while a chunk is accepted, accesses in the tail
   task automatic test_reset_fabric();
     ahb_transfer list[$];
@@ -2072,9 +2254,51 @@
     wait_fabric(RESET_EDGES + 1);
     wait_config_settled();
     send_random_chunk(20, 0, 0, 0);
+    check_null_fabric_reset();
     check_settled();
   endtask
 
+  // Null closing beats and fabric resets. The core keeps running, so a
+  // TKEEP from a null beat would reach ERROR with a later snapshot.
+  task automatic check_null_fabric_reset();
+    longint chunks_start;
+    wait_quiet();
+    reg_write(ADDR_ERROR, 32'h1F);
+    reg_expect(ADDR_ERROR, 0);
+
+    // Offered in the first core cycle after the reset ends
+    source_hold = 1'b1;
+    push_null();
+    send_random_chunk(6, 0, 0, 0);
+    fabric_reset_pulse(FABRIC_RESET_MINIMUM);
+    repeat (RESET_EDGES) @(posedge fabric_clk);
+    offer_head_beat();
+    expect_equal("fabric reset ended before the null beat", fab_held, 0);
+    wait_quiet();
+    wait_config_settled();
+    reg_expect(ADDR_ERROR, 0);
+
+    // The pin falls from three beats before the null beat to a few cycles after it
+    source_valid_pct = 100;
+    for (int offset = 0; offset < 8; offset++) begin
+      int beats_start = beats_accepted;
+      chunks_start = chunk_count;
+      send_random_open(40);
+      push_null();
+      send_random_chunk(6, 0, 0, 0);
+      while (beats_accepted < beats_start + 17)
+        @(posedge core_clk);
+      repeat (2 * offset) @(posedge core_clk);
+      fabric_reset_pulse(FABRIC_RESET_MINIMUM);
+      wait_fabric(RESET_EDGES + 1);
+      wait_quiet();
+      reg_expect(ADDR_ERROR, 0);
+      reg_expect(ADDR_CHUNK_COUNT, 32'(chunk_count));
+      expect_equal("chunks after a null beat and a fabric reset", chunk_count - chunks_start, 2);
+      wait_config_settled();
+    end
+  endtask
+
   // A small chunk shows the configuration; the counters must follow it
   task automatic check_after_reset(int iteration);
     bit [31:0] value;
@@ -2175,6 +2399,20 @@
     sink_ready_pct = 100;
     source_valid_pct = 100;
     send_random_chunk(CHUNK_LIMIT, 0, 0, 0);
+
+    // A null closing beat in the first core cycle after both resets end
+    wait_quiet();
+    source_hold = 1'b1;
+    both_reset_pulse(FABRIC_RESET_MINIMUM);
+    push_null();
+    send_random_chunk(6, 0, 0, 0);
+    repeat (RESET_EDGES) @(posedge fabric_clk);
+    offer_head_beat();
+    expect_equal("both resets ended before the null beat", core_held || fab_held, 0);
+    wait_core_ready();
+    wait_quiet();
+    reg_expect(ADDR_ERROR, 0);
+    reg_expect(ADDR_CHUNK_COUNT, 1);
     check_settled();
   endtask
 
@@ -2204,9 +2442,9 @@
     int rows_read = 0;
 
     // Expected rows
-    fd = $fopen({"tests/cases/", name, ".rows"}, "r");
+    fd = $fopen({case_dir, "/", name, ".rows"}, "r");
     if (fd == 0) begin
-      fail({"cannot open tests/cases/", name, ".rows"});
+      fail({"cannot open ", case_dir, "/", name, ".rows"});
       return;
     end
     while ($fgets(line, fd)) begin
@@ -2225,9 +2463,9 @@
     $fclose(fd);
 
     // Trace items
-    fd = $fopen({"tests/cases/", name, ".case"}, "r");
+    fd = $fopen({case_dir, "/", name, ".case"}, "r");
     if (fd == 0) begin
-      fail({"cannot open tests/cases/", name, ".case"});
+      fail({"cannot open ", case_dir, "/", name, ".case"});
       return;
     end
     while ($fgets(line, fd)) begin
@@ -2244,6 +2482,10 @@
         send_records(pending, 1'b0);
         pending.delete();
         push_beat({4{rand64()}}, a, b[0]);
+      end else if (word == "null") begin
+        send_records(pending, 1'b0);
+        pending.delete();
+        push_null();
       end else if (word == "config") begin
         void'($sscanf(line, "%s %d %d %d", word, a, b, c));
         set_config(config_word(a[0], int'(b), int'(c)));
@@ -2263,7 +2505,7 @@
   endtask
 
   task automatic test_cases();
-    string names[] = '{"examples", "beats", "inject", "limbs", "blocks"};
+    string names[] = '{"examples", "beats", "inject", "limbs", "blocks", "null", "null_odd", "null_upper"};
     start_with_reset();
     sink_ready_pct = 70;
     source_valid_pct = 80;
@@ -2403,6 +2645,7 @@
   initial begin
     $timeformat(-9, 3, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case_dir=%s", case_dir));
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
