// Run writer: stores each sorted block from the network into the filling chunk buffer.
// Each block is written two ranks a cycle, ranks 2c and 2c+1 in cycle c, with padding ranks dropped.
// The slot of each rank picks its payload from the slot buffer, whose read is registered, so keys
// wait two cycles to meet it.
module mts_run_writer #(
  parameter SORT_BLOCK = 16,
  parameter TAG_W      = 22
) (
  input  wire                                          clk,
  input  wire                                          rst,
  input  wire                                          scan_en,

  input  wire                                          net_out_valid,
  input  wire [SORT_BLOCK*(62+$clog2(SORT_BLOCK))-1:0] net_out_keys,
  input  wire [TAG_W-1:0]                              net_out_tag,

  output reg  [1:0]                                    slot_rd_bank,
  output reg  [$clog2(SORT_BLOCK)-1:0]                 slot_rd_slot0,
  output reg  [$clog2(SORT_BLOCK)-1:0]                 slot_rd_slot1,
  input  wire [35:0]                                   slot_rd_data0,
  input  wire [35:0]                                   slot_rd_data1,

  output reg  [1:0]                                    fill_wr_en,
  output reg  [1:0]                                    fill_wr_buffer,
  output reg  [2:0]                                    fill_wr_bank0,
  output reg  [2:0]                                    fill_wr_bank1,
  output reg  [7:0]                                    fill_wr_word0,
  output reg  [7:0]                                    fill_wr_word1,
  output reg  [96:0]                                   fill_wr_data0,
  output reg  [96:0]                                   fill_wr_data1,

  output reg                                           slot_bank_free,
  output reg  [1:0]                                    slot_bank_free_id,

  output reg                                           chunk_filled,
  output reg  [1:0]                                    chunk_filled_buffer,
  output reg  [11:0]                                   chunk_filled_length,
  output reg                                           busy
);

  localparam SLOT_W  = $clog2(SORT_BLOCK);
  localparam KEY_W   = 62;
  localparam NET_W   = KEY_W + SLOT_W;
  localparam PAIR_W  = SLOT_W - 1;
  localparam BLOCK_W = 11 - SLOT_W;
  localparam COUNT_W = SLOT_W + 1;

  // Tag fields
  localparam T_BIT    = 0;
  localparam T_COUNT  = 5;
  localparam T_BANK   = T_COUNT + COUNT_W;
  localparam T_BLOCK  = T_BANK + 2;
  localparam T_LAST   = T_BLOCK + BLOCK_W;
  localparam T_BUFFER = T_LAST + 1;

  // Block register
  // The network's last stage holds a block until the next one arrives, at least SORT_BLOCK/2
  // cycles later, and that covers every pair but the last. Only the last pair and the tag are
  // copied here.
  wire                        block_clk;
  reg  [2*NET_W-1:0]          last_pair_keys;
  reg  [TAG_W-1:0]            block_tag;
  wire [SORT_BLOCK*NET_W-1:0] block_keys;

  mts_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (net_out_valid),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always @(posedge block_clk) begin
    last_pair_keys <= net_out_keys[(SORT_BLOCK-2)*NET_W +: 2*NET_W];
    block_tag <= net_out_tag;
  end

  assign block_keys = {last_pair_keys, net_out_keys[(SORT_BLOCK-2)*NET_W-1:0]};

  // Pair sequence
  reg              active;
  reg [PAIR_W-1:0] pair;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pair <= {PAIR_W{1'b0}};
    end else if (net_out_valid) begin
      active <= 1'b1;
      pair <= {PAIR_W{1'b0}};
    end else if (active) begin
      active <= !(&pair);
      pair <= pair + 1'b1;
    end
  end

  // Ranks of this cycle
  wire [1:0]         tag_buffer;
  wire               tag_last;
  wire [BLOCK_W-1:0] tag_block;
  wire [1:0]         tag_bank;
  wire [COUNT_W-1:0] tag_count;
  wire [4:0]         tag_bit;
  wire [SLOT_W-1:0]  rank0;
  wire [SLOT_W-1:0]  rank1;
  wire [NET_W-1:0]   lane0;
  wire [NET_W-1:0]   lane1;
  wire [7:0]         word;
  wire               last_pair;

  assign tag_buffer = block_tag[T_BUFFER +: 2];
  assign tag_last = block_tag[T_LAST];
  assign tag_block = block_tag[T_BLOCK +: BLOCK_W];
  assign tag_bank = block_tag[T_BANK +: 2];
  assign tag_count = block_tag[T_COUNT +: COUNT_W];
  assign tag_bit = block_tag[T_BIT +: 5];

  assign rank0 = {pair, 1'b0};
  assign rank1 = {pair, 1'b1};
  assign lane0 = block_keys[rank0*NET_W +: NET_W];
  assign lane1 = block_keys[rank1*NET_W +: NET_W];
  assign last_pair = active && &pair;

  // Eight ranks to a word
  generate
    if (SLOT_W > 3) begin : g_word
      assign word = {tag_block, rank0[SLOT_W-1:3]};
    end else begin : g_word_block
      assign word = tag_block;
    end
  endgenerate

  // Slot reads
  always @(posedge clk) begin
    if (active) begin
      slot_rd_bank <= tag_bank;
      slot_rd_slot0 <= lane0[SLOT_W-1:0];
      slot_rd_slot1 <= lane1[SLOT_W-1:0];
    end
  end

  // An empty block (count 0) only marks the end of its chunk and holds no slot bank
  always @(posedge clk) begin
    if (rst)
      slot_bank_free <= 1'b0;
    else
      slot_bank_free <= last_pair && tag_count != {COUNT_W{1'b0}};
  end

  always @(posedge clk) begin
    if (last_pair)
      slot_bank_free_id <= tag_bank;
  end

  // Read stage
  wire              read_clk;
  reg               read_active;
  reg  [1:0]        read_valid;
  reg               read_end;
  reg  [KEY_W-1:0]  read_key0;
  reg  [KEY_W-1:0]  read_key1;
  reg  [2:0]        read_bank;
  reg  [7:0]        read_word;
  reg  [1:0]        read_buffer;
  reg  [4:0]        read_bit;
  reg  [11:0]       read_length;

  mts_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always @(posedge read_clk) begin
    read_key0 <= lane0[NET_W-1:SLOT_W];
    read_key1 <= lane1[NET_W-1:SLOT_W];
    read_bank <= rank0[2:0] + tag_block[2:0];
    read_word <= word;
    read_buffer <= tag_buffer;
    read_bit <= tag_bit;
    read_length <= {tag_block, {SLOT_W{1'b0}}} + {{(12-COUNT_W){1'b0}}, tag_count};
  end

  always @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_valid <= 2'b00;
      read_end <= 1'b0;
    end else begin
      read_active <= active;
      read_valid[0] <= active && {1'b0, rank0} < tag_count;
      read_valid[1] <= active && {1'b0, rank1} < tag_count;
      read_end <= last_pair && tag_last;
    end
  end

  // Join stage, aligned with the registered slot data
  wire              join_clk;
  reg               join_active;
  reg  [1:0]        join_valid;
  reg               join_end;
  reg  [KEY_W-1:0]  join_key0;
  reg  [KEY_W-1:0]  join_key1;
  reg  [2:0]        join_bank;
  reg  [7:0]        join_word;
  reg  [1:0]        join_buffer;
  reg  [4:0]        join_bit;
  reg  [11:0]       join_length;

  mts_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (scan_en),
    .gclk        (join_clk)
  );

  always @(posedge join_clk) begin
    join_key0 <= read_key0;
    join_key1 <= read_key1;
    join_bank <= read_bank;
    join_word <= read_word;
    join_buffer <= read_buffer;
    join_bit <= read_bit;
    join_length <= read_length;
  end

  always @(posedge clk) begin
    if (rst) begin
      join_active <= 1'b0;
      join_valid <= 2'b00;
      join_end <= 1'b0;
    end else begin
      join_active <= read_active;
      join_valid <= read_valid;
      join_end <= read_end;
    end
  end

  // Records with the injected address bit
  wire [31:0] flip;
  wire [31:0] address0;
  wire [31:0] address1;
  wire [96:0] record0;
  wire [96:0] record1;

  assign flip = 32'd1 << join_bit;
  assign address0 = {join_key0[61:32], slot_rd_data0[1:0]} ^ (slot_rd_data0[35] ? flip : 32'd0);
  assign address1 = {join_key1[61:32], slot_rd_data1[1:0]} ^ (slot_rd_data1[35] ? flip : 32'd0);
  assign record0 = {slot_rd_data0[34:2], address0[1:0], address0[31:2], join_key0[31:0]};
  assign record1 = {slot_rd_data1[34:2], address1[1:0], address1[31:2], join_key1[31:0]};

  // Chunk buffer writes
  wire write_clk;

  mts_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (join_valid != 2'b00),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always @(posedge write_clk) begin
    fill_wr_buffer <= join_buffer;
    fill_wr_bank0 <= join_bank;
    fill_wr_bank1 <= join_bank + 1'b1;
    fill_wr_word0 <= join_word;
    fill_wr_word1 <= join_word;
    fill_wr_data0 <= record0;
    fill_wr_data1 <= record1;
  end

  always @(posedge clk) begin
    if (rst)
      fill_wr_en <= 2'b00;
    else
      fill_wr_en <= join_valid;
  end

  // Chunk end, one cycle after its last writes
  reg written_end;

  always @(posedge clk) begin
    if (join_end) begin
      chunk_filled_buffer <= join_buffer;
      chunk_filled_length <= join_length;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      written_end <= 1'b0;
      chunk_filled <= 1'b0;
    end else begin
      written_end <= join_end;
      chunk_filled <= written_end;
    end
  end

  // Busy until the chunk in progress has been reported filled
  reg chunk_open;

  always @(posedge clk) begin
    if (rst)
      chunk_open <= 1'b0;
    else if (net_out_valid)
      chunk_open <= !net_out_tag[T_LAST];
  end

  always @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= chunk_open || active || read_active || join_active || fill_wr_en != 2'b00 || written_end || chunk_filled;
  end

endmodule
