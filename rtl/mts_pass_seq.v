// Buffer roles and pass sequencing. The three chunk buffers rotate between free,
// filling, waiting and merging, and waiting chunks are merged in arrival order in
// three passes: P to S, S to P, then P to the continuity generator. S is released
// when pass 3 starts and P when it ends. We offer the filler a buffer only while
// the merger holds a chunk or two buffers are free. An idle merger then always
// finds a scratch buffer for the next waiting chunk.
module mts_pass_seq (
  input  wire        clk,
  input  wire        rst,

  // Filler
  output reg         fill_ready,
  output reg  [1:0]  fill_buffer,
  input  wire        fill_take,
  input  wire        chunk_filled,
  input  wire [1:0]  chunk_filled_buffer,
  input  wire [11:0] chunk_filled_length,

  // Merger
  output reg         pass_start,
  output reg  [1:0]  pass_num,
  output reg  [1:0]  pass_src,
  output reg  [1:0]  pass_dst,
  output reg  [11:0] pass_length,
  input  wire        pass_done,

  output wire        busy
);

  localparam [1:0] FREE  = 2'd0;
  localparam [1:0] FILL  = 2'd1;
  localparam [1:0] WAIT  = 2'd2;
  localparam [1:0] MERGE = 2'd3;

  integer i;

  reg [3*2-1:0] buffer_state_q;
  reg [1:0]     queue_count_q;
  reg [13:0]    queue_head_q;
  reg [13:0]    queue_tail_q;
  reg           merging_q;
  reg [1:0]     primary_q;
  reg [1:0]     scratch_q;

  // Free buffers, less the one on offer
  reg [2:0] available;
  reg [1:0] free_count;
  reg [1:0] first_free;

  always @(*) begin
    free_count = 2'd0;
    first_free = 2'd0;
    for (i = 2; i >= 0; i = i - 1) begin
      available[i] = (buffer_state_q[2*i +: 2] == FREE) & ~(fill_ready & (fill_buffer == i[1:0]));
      if (available[i]) begin
        free_count = free_count + 2'd1;
        first_free = i[1:0];
      end
    end
  end

  // Next chunk and next offer
  wire start_chunk = ~merging_q & (queue_count_q != 2'd0) & (available != 3'd0);
  wire offer_allowed = merging_q ? (free_count != 2'd0) : (free_count >= 2'd2);
  wire offer = ~fill_ready & ~start_chunk & offer_allowed;

  wire pass1_done = pass_done & (pass_num == 2'd1);
  wire pass2_done = pass_done & (pass_num == 2'd2);
  wire pass3_done = pass_done & (pass_num == 2'd3);

  // Buffer states
  always @(posedge clk) begin
    if (rst) begin
      buffer_state_q <= {3{FREE}};
    end else begin
      for (i = 0; i < 3; i = i + 1) begin
        if (fill_take & (fill_buffer == i[1:0]))
          buffer_state_q[2*i +: 2] <= FILL;
        if (chunk_filled & (chunk_filled_buffer == i[1:0]))
          buffer_state_q[2*i +: 2] <= WAIT;
        if (start_chunk & ((queue_head_q[13:12] == i[1:0]) | (first_free == i[1:0])))
          buffer_state_q[2*i +: 2] <= MERGE;
        if (pass2_done & (scratch_q == i[1:0]))
          buffer_state_q[2*i +: 2] <= FREE;
        if (pass3_done & (primary_q == i[1:0]))
          buffer_state_q[2*i +: 2] <= FREE;
      end
    end
  end

  // Offer to the filler
  always @(posedge clk) begin
    if (rst)
      fill_ready <= 1'b0;
    else if (fill_take)
      fill_ready <= 1'b0;
    else if (offer)
      fill_ready <= 1'b1;
  end

  always @(posedge clk) begin
    if (offer)
      fill_buffer <= first_free;
  end

  // Filled chunks in order, {buffer, length}
  wire [13:0] filled_entry = {chunk_filled_buffer, chunk_filled_length};
  wire [1:0] write_slot = queue_count_q - {1'b0, start_chunk};

  always @(posedge clk) begin
    if (rst)
      queue_count_q <= 2'd0;
    else if (chunk_filled & ~start_chunk)
      queue_count_q <= queue_count_q + 2'd1;
    else if (start_chunk & ~chunk_filled)
      queue_count_q <= queue_count_q - 2'd1;
  end

  always @(posedge clk) begin
    if (start_chunk)
      queue_head_q <= queue_tail_q;
    if (chunk_filled & (write_slot == 2'd0))
      queue_head_q <= filled_entry;
    if (chunk_filled & (write_slot == 2'd1))
      queue_tail_q <= filled_entry;
  end

  // Passes
  always @(posedge clk) begin
    if (rst) begin
      merging_q <= 1'b0;
      pass_start <= 1'b0;
      pass_num <= 2'd0;
    end else if (start_chunk) begin
      merging_q <= 1'b1;
      pass_start <= 1'b1;
      pass_num <= 2'd1;
    end else if (pass1_done) begin
      pass_start <= 1'b1;
      pass_num <= 2'd2;
    end else if (pass2_done) begin
      pass_start <= 1'b1;
      pass_num <= 2'd3;
    end else if (pass3_done) begin
      merging_q <= 1'b0;
      pass_start <= 1'b0;
      pass_num <= 2'd0;
    end else begin
      pass_start <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_chunk) begin
      primary_q <= queue_head_q[13:12];
      scratch_q <= first_free;
      pass_src <= queue_head_q[13:12];
      pass_dst <= first_free;
      pass_length <= queue_head_q[11:0];
    end else if (pass1_done) begin
      pass_src <= scratch_q;
      pass_dst <= primary_q;
    end else if (pass2_done) begin
      pass_src <= primary_q;
      pass_dst <= scratch_q;
    end
  end

  assign busy = (buffer_state_q != {3{FREE}}) | merging_q;

endmodule
