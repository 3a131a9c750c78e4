// Each merge way walks its run of every group, queues a refill request per record
// and an end-of-run marker after the last one, and keeps a head register with four
// prefetch entries behind it. A request is queued on the edge that pops the head, and
// five credits cover the four-cycle refill at one pop per cycle. The marker needs no
// bank and reaches the entries through a three-stage delay, in order behind its reads.
module mts_merge_way #(
  parameter WAY        = 0,
  parameter POSITION_W = 15
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,

  // Pass set-up
  input  wire                  init,
  input  wire [10:0]           init_start,
  input  wire [POSITION_W-1:0] init_next,
  input  wire                  init_filled,
  input  wire [10:0]           run_mask,
  input  wire [10:0]           last_position,
  input  wire [POSITION_W-1:0] group_span,
  input  wire [POSITION_W-1:0] group_mask,

  // Refill request
  output wire [7:0]            request,
  output wire [7:0]            request_word,
  input  wire                  request_grant,

  // Refill data from the crossbar
  input  wire                  arrival_valid,
  input  wire [96:0]           arrival_record,

  // Head towards the tree
  output wire                  head_valid,
  output wire [97:0]           head_item,
  input  wire                  head_pop
);

  localparam [1:0] WALK = 2'd0;
  localparam [1:0] MARK = 2'd1;
  localparam [1:0] LAST = 2'd2;
  localparam [1:0] IDLE = 2'd3;
  localparam [2:0] CREDITS = 3'd5;
  localparam [2:0] WAY_OFFSET = WAY;

  genvar e;

  reg  [1:0]            state_q;
  reg  [10:0]           read_position_q;
  reg  [POSITION_W-1:0] next_start_q;
  reg                   next_group_q;
  reg                   next_filled_q;
  reg  [2:0]            credits_q;
  reg  [1:0]            queue_count_q;
  reg  [16:0]           queue_head_q;
  reg  [16:0]           queue_tail_q;
  reg  [2:0]            marker_delay_q;
  reg                   head_valid_q;
  reg  [97:0]           head_q;
  reg  [2:0]            stored_q;
  reg  [1:0]            write_pointer_q;
  reg  [1:0]            read_pointer_q;

  // Issue
  wire queue_empty = queue_count_q == 2'd0;
  wire queue_full = queue_count_q == 2'd2;
  wire has_credit = (credits_q != 3'd0) | head_pop;
  wire issue = ~init & (state_q != IDLE) & ~queue_full & has_credit;
  wire marking = (state_q == MARK) | (state_q == LAST);
  wire issue_read = issue & (state_q == WALK);
  wire issue_marker = issue & marking;

  wire run_end = ((read_position_q & run_mask) == run_mask) | (read_position_q == last_position);

  // An empty run only occurs in the last group, and its marker (state LAST) always
  // ends the pass for this way. Every other marker comes at least two cycles after
  // the previous one, which lets us register the next-group checks.
  always @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else if (init) begin
      state_q <= init_filled ? WALK : LAST;
    end else if (issue_read & run_end) begin
      state_q <= MARK;
    end else if (issue_marker & (state_q == LAST)) begin
      state_q <= IDLE;
    end else if (issue_marker) begin
      if (~next_group_q)
        state_q <= IDLE;
      else if (next_filled_q)
        state_q <= WALK;
      else
        state_q <= LAST;
    end
  end

  wire [10:0] read_position_next = (state_q == WALK) ? read_position_q + 11'd1 : next_start_q[10:0];

  always @(posedge clk) begin
    if (init)
      read_position_q <= init_start;
    else if (issue)
      read_position_q <= read_position_next;
  end

  always @(posedge clk) begin
    if (init)
      next_start_q <= init_next;
    else if (issue_marker)
      next_start_q <= next_start_q + group_span;
  end

  // Next group
  wire [POSITION_W-1:0] last_position_wide = {{(POSITION_W-11){1'b0}}, last_position};

  always @(posedge clk) begin
    next_group_q <= (next_start_q & group_mask) <= last_position_wide;
    next_filled_q <= next_start_q <= last_position_wide;
  end

  // Request queue, {marker, one-hot bank, word}
  wire [2:0] read_bank = read_position_q[2:0] + WAY_OFFSET;
  wire [7:0] read_banks = marking ? 8'd0 : (8'd1 << read_bank);
  wire [16:0] new_entry = {marking, read_banks, read_position_q[10:3]};
  wire dequeue = ~queue_empty & (queue_head_q[16] | request_grant);

  always @(posedge clk) begin
    if (rst | init)
      queue_count_q <= 2'd0;
    else if (issue & ~dequeue)
      queue_count_q <= queue_count_q + 2'd1;
    else if (dequeue & ~issue)
      queue_count_q <= queue_count_q - 2'd1;
  end

  // We load the tail whenever one entry is held, to keep the grant out of its enable
  always @(posedge clk) begin
    if (dequeue | queue_empty)
      queue_head_q <= queue_full ? queue_tail_q : new_entry;
    if (queue_count_q == 2'd1)
      queue_tail_q <= new_entry;
  end

  assign request = queue_head_q[15:8] & {8{~queue_empty}};
  assign request_word = queue_head_q[7:0];

  // Credits
  always @(posedge clk) begin
    if (rst | init)
      credits_q <= CREDITS;
    else if (head_pop & ~issue)
      credits_q <= credits_q + 3'd1;
    else if (issue & ~head_pop)
      credits_q <= credits_q - 3'd1;
  end

  // Marker delay, as long as a read
  always @(posedge clk) begin
    if (rst | init)
      marker_delay_q <= 3'd0;
    else
      marker_delay_q <= {marker_delay_q[1:0], dequeue & queue_head_q[16]};
  end

  // Prefetch entries
  wire incoming = arrival_valid | marker_delay_q[2];
  wire [97:0] incoming_item = {marker_delay_q[2], arrival_record};
  wire head_open = ~head_valid_q | head_pop;
  wire stored_any = stored_q != 3'd0;
  wire take_stored = head_open & stored_any;
  wire take_incoming = head_open & ~stored_any & incoming;
  wire store_incoming = incoming & ~take_incoming;

  wire [4*98-1:0] entries;

  // An arrival is always written at the write pointer, because credits keep that
  // entry free. Only the pointer depends on the pop, which arrives late.
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      localparam [1:0] ENTRY = e;
      reg  [97:0] entry_q;
      wire        entry_clk;

      mts_clock_gate u_gate (
        .clk         (clk),
        .enable      (incoming & (write_pointer_q == ENTRY)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= incoming_item;
      end

      assign entries[98*e +: 98] = entry_q;
    end
  endgenerate

  wire [97:0] stored_item = entries[98*read_pointer_q +: 98];

  always @(posedge clk) begin
    if (rst | init) begin
      stored_q <= 3'd0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
    end else begin
      if (store_incoming)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (take_stored)
        read_pointer_q <= read_pointer_q + 2'd1;
      if (store_incoming & ~take_stored)
        stored_q <= stored_q + 3'd1;
      else if (take_stored & ~store_incoming)
        stored_q <= stored_q - 3'd1;
    end
  end

  // Head
  wire head_load = take_stored | take_incoming;
  wire [97:0] head_next = stored_any ? stored_item : incoming_item;
  wire head_clk;

  always @(posedge clk) begin
    if (rst | init)
      head_valid_q <= 1'b0;
    else
      head_valid_q <= head_load | (head_valid_q & ~head_pop);
  end

  mts_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always @(posedge head_clk) begin
    head_q <= head_next;
  end

  assign head_valid = head_valid_q;
  assign head_item = head_q;

endmodule
