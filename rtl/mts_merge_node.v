// Two-input merge tree node with head and skid registers
module mts_merge_node #(
  parameter ITEM_W = 98,
  parameter KEY_W  = 62
) (
  input  wire              clk,
  input  wire              rst,
  input  wire              scan_en,

  input  wire              left_valid,
  input  wire [ITEM_W-1:0] left_item,
  output wire              left_pop,
  input  wire              right_valid,
  input  wire [ITEM_W-1:0] right_item,
  output wire              right_pop,

  output wire              head_valid,
  output wire [ITEM_W-1:0] head_item,
  input  wire              head_pop
);

  reg              head_valid_q;
  reg              skid_valid_q;
  reg [ITEM_W-1:0] head_q;
  reg [ITEM_W-1:0] skid_q;

  // Compare
  // The marker bit sits above the key. A marker then loses to every record, and
  // equal ranks go to the left child, which holds the earlier runs.
  wire [KEY_W:0] left_rank = {left_item[ITEM_W-1], left_item[KEY_W-1:0]};
  wire [KEY_W:0] right_rank = {right_item[ITEM_W-1], right_item[KEY_W-1:0]};
  wire right_first = right_rank < left_rank;
  wire both_markers = left_item[ITEM_W-1] & right_item[ITEM_W-1];

  // Fire on own occupancy, not on the parent's pop
  wire fire = ~skid_valid_q & left_valid & right_valid;

  assign left_pop = fire & (~right_first | both_markers);
  assign right_pop = fire & (right_first | both_markers);

  wire [ITEM_W-1:0] winner = right_first ? right_item : left_item;

  // Head and skid
  wire head_load = (fire & (~head_valid_q | head_pop)) | (skid_valid_q & head_pop);
  wire skid_load = fire & head_valid_q & ~head_pop;
  wire [ITEM_W-1:0] head_next = skid_valid_q ? skid_q : winner;

  always @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_load | (head_valid_q & ~head_pop);
      skid_valid_q <= skid_load | (skid_valid_q & ~head_pop);
    end
  end

  wire head_clk;
  wire skid_clk;

  mts_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  mts_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always @(posedge head_clk) begin
    head_q <= head_next;
  end

  always @(posedge skid_clk) begin
    skid_q <= winner;
  end

  assign head_valid = head_valid_q;
  assign head_item = head_q;

endmodule
