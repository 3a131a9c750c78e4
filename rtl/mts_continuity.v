// Continuity check of the sorted records, one row per record. The first stage
// compares each record's word address with the record before it and forms
// both candidate gaps (time and word) with their carries. The second stage
// picks the gap, sets the first-access and order flags, and checks reads
// against the expected value that we keep for the current address.
module mts_continuity (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [96:0]  in_rec,
  input  wire         in_first,
  input  wire         in_last,
  output reg          row_valid,
  output wire [163:0] row_data,
  output reg          row_last,
  output reg          err_ts,
  output reg          err_addr,
  output reg          err_read,
  output wire         busy
);

  wire        stage1_clk;
  wire        stage2_clk;

  reg         stage1_valid;
  reg  [96:0] stage1_record;
  reg         stage1_first;
  reg         stage1_last;
  reg         stage1_same_word;
  reg  [32:0] stage1_time_gap;
  reg  [32:0] stage1_word_gap;

  reg  [96:0] row_record;
  reg  [31:0] row_limbs;
  reg  [3:0]  row_flags;
  reg  [31:0] expected_value;

  // Compare with the previous record
  // stage1_record loads only with a valid record, so it still holds the
  // previous one. Adding the complement gives gap minus one, and the carry
  // is set when the new value is strictly larger.
  wire [29:0] previous_word = stage1_record[61:32];
  wire [31:0] previous_time = stage1_record[31:0];
  wire [32:0] time_gap = {1'b0, in_rec[31:0]} + {1'b0, ~previous_time};
  wire [32:0] word_gap = {3'b000, in_rec[61:32]} + {3'b011, ~previous_word};
  wire        same_word = in_rec[61:32] == previous_word;

  mts_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_record <= in_rec;
    stage1_first <= in_first;
    stage1_last <= in_last;
    stage1_same_word <= same_word;
    stage1_time_gap <= time_gap;
    stage1_word_gap <= word_gap;
  end

  always @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  // Flags, limbs and read check
  wire        first_access = stage1_first | ~stage1_same_word;
  wire        is_write = stage1_record[96];
  wire [31:0] value = stage1_record[95:64];
  wire [31:0] gap_minus_one = stage1_same_word ? stage1_time_gap[31:0] : stage1_word_gap[31:0];
  wire [31:0] limbs = stage1_first ? 32'd0 : gap_minus_one;
  wire        time_flag = ~stage1_first & stage1_same_word & ~stage1_time_gap[32];
  wire        word_flag = ~stage1_first & ~stage1_same_word & ~stage1_word_gap[32];
  wire        read_flag = ~first_access & ~is_write & (value != expected_value);

  mts_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    row_record <= stage1_record;
    row_limbs <= limbs;
    row_flags <= {read_flag, word_flag, time_flag, first_access};
    if (first_access | is_write)
      expected_value <= value;
  end

  always @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
      err_ts <= 1'b0;
      err_addr <= 1'b0;
      err_read <= 1'b0;
    end else begin
      row_valid <= stage1_valid;
      row_last <= stage1_valid & stage1_last;
      err_ts <= stage1_valid & time_flag;
      err_addr <= stage1_valid & word_flag;
      err_read <= stage1_valid & read_flag;
    end
  end

  assign busy = stage1_valid | row_valid;

  // Back to the trace record layout
  assign row_data = {row_flags, row_limbs, 31'd0, row_record[96:64], row_record[31:0], row_record[61:32], row_record[63:62]};

endmodule
