// Two-input merge tree node with a head register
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
  reg [ITEM_W-1:0] head_q;

  // Compare
  // The marker bit sits above the key. A marker then loses to every record, and
  // equal ranks go to the left child, which holds the earlier runs.
  wire [KEY_W:0] left_rank = {left_item[ITEM_W-1], left_item[KEY_W-1:0]};
  wire [KEY_W:0] right_rank = {right_item[ITEM_W-1], right_item[KEY_W-1:0]};
  wire right_first = right_rank < left_rank;
  wire both_markers = left_item[ITEM_W-1] & right_item[ITEM_W-1];

  // The node fires into a head that is empty or leaves in the same cycle. The
  // pop therefore ripples from the root to the ways within the cycle.
  wire fire = left_valid & right_valid & (~head_valid_q | head_pop);

  assign left_pop = fire & (~right_first | both_markers);
  assign right_pop = fire & (right_first | both_markers);

  wire [ITEM_W-1:0] winner = right_first ? right_item : left_item;

  // Head
  always @(posedge clk) begin
    if (rst)
      head_valid_q <= 1'b0;
    else
      head_valid_q <= fire | (head_valid_q & ~head_pop);
  end

  wire head_clk;

  mts_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always @(posedge head_clk) begin
    head_q <= winner;
  end

  assign head_valid = head_valid_q;
  assign head_item = head_q;

endmodule
