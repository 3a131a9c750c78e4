// Round-robin arbiter of one bank among the merge ways
module mts_merge_arbiter #(
  parameter WAYS  = 8,
  parameter WAY_W = 3
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WAYS-1:0]  request,
  output reg  [WAYS-1:0]  grant,
  output wire             grant_valid,
  output reg  [WAY_W-1:0] grant_way
);

  integer i;

  // Ways above the last winner go first
  reg [WAYS-1:0] upper_mask_q;
  reg [WAYS-1:0] upper_next;
  reg            lower_any;

  wire [WAYS-1:0] upper_request = request & upper_mask_q;
  wire [WAYS-1:0] candidates = (upper_request != {WAYS{1'b0}}) ? upper_request : request;

  assign grant_valid = request != {WAYS{1'b0}};

  // Lowest candidate wins
  always @(*) begin
    lower_any = 1'b0;
    grant_way = {WAY_W{1'b0}};
    for (i = 0; i < WAYS; i = i + 1) begin
      grant[i] = candidates[i] & ~lower_any;
      upper_next[i] = lower_any | candidates[i];
      lower_any = lower_any | candidates[i];
      if (grant[i])
        grant_way = i[WAY_W-1:0];
    end
  end

  always @(posedge clk) begin
    if (rst)
      upper_mask_q <= {WAYS{1'b1}};
    else if (grant_valid)
      upper_mask_q <= upper_next & ~grant;
  end

endmodule
