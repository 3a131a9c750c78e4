// Bitonic sorting network for one block of SORT_BLOCK tagged keys.
// Each lane is compared as a whole unsigned number, so the slot in its low bits breaks ties
// and lane 0 leaves with the smallest value. The network has one compare-exchange stage per
// cycle and takes a new block every cycle. The tag travels beside the keys untouched.
module mts_bitonic #(
  parameter SORT_BLOCK = 16,
  parameter NET_W      = 66,
  parameter TAG_W      = 22
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,
  input  wire                        in_valid,
  input  wire [SORT_BLOCK*NET_W-1:0] in_keys,
  input  wire [TAG_W-1:0]            in_tag,
  output wire                        out_valid,
  output wire [SORT_BLOCK*NET_W-1:0] out_keys,
  output wire [TAG_W-1:0]            out_tag
);

  localparam LEVELS = $clog2(SORT_BLOCK);
  localparam STAGES = LEVELS * (LEVELS + 1) / 2;
  localparam WIDTH  = SORT_BLOCK * NET_W;

  // Stage s reads slice s and writes slice s + 1
  wire [(STAGES+1)*WIDTH-1:0] key_chain;
  wire [(STAGES+1)*TAG_W-1:0] tag_chain;
  wire [STAGES:0]             valid_chain;

  assign key_chain[WIDTH-1:0] = in_keys;
  assign tag_chain[TAG_W-1:0] = in_tag;
  assign valid_chain[0] = in_valid;

  genvar level;
  genvar step;
  genvar lane;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (step = 0; step <= level; step = step + 1) begin : g_step
        localparam STAGE = level * (level + 1) / 2 + step;
        localparam SPAN  = 1 << (level - step);
        localparam GROUP = 2 << level;

        wire [WIDTH-1:0] stage_in;
        wire [WIDTH-1:0] stage_next;
        wire             stage_clk;
        reg  [WIDTH-1:0] stage_keys;
        reg  [TAG_W-1:0] stage_tag;
        reg              stage_valid;

        assign stage_in = key_chain[STAGE*WIDTH +: WIDTH];

        // Compare-exchange pairs
        for (lane = 0; lane < SORT_BLOCK; lane = lane + 1) begin : g_lane
          if ((lane & SPAN) == 0) begin : g_pair
            wire [NET_W-1:0] lower;
            wire [NET_W-1:0] upper;
            wire             swap;

            assign lower = stage_in[lane*NET_W +: NET_W];
            assign upper = stage_in[(lane+SPAN)*NET_W +: NET_W];

            if ((lane & GROUP) == 0) begin : g_up
              assign swap = lower > upper;
            end else begin : g_down
              assign swap = upper > lower;
            end

            assign stage_next[lane*NET_W +: NET_W] = swap ? upper : lower;
            assign stage_next[(lane+SPAN)*NET_W +: NET_W] = swap ? lower : upper;
          end
        end

        // Stage registers
        mts_clock_gate u_gate (
          .clk         (clk),
          .enable      (valid_chain[STAGE]),
          .test_enable (scan_en),
          .gclk        (stage_clk)
        );

        always @(posedge stage_clk) begin
          stage_keys <= stage_next;
          stage_tag <= tag_chain[STAGE*TAG_W +: TAG_W];
        end

        always @(posedge clk) begin
          if (rst)
            stage_valid <= 1'b0;
          else
            stage_valid <= valid_chain[STAGE];
        end

        assign key_chain[(STAGE+1)*WIDTH +: WIDTH] = stage_keys;
        assign tag_chain[(STAGE+1)*TAG_W +: TAG_W] = stage_tag;
        assign valid_chain[STAGE+1] = stage_valid;
      end
    end
  endgenerate

  assign out_valid = valid_chain[STAGES];
  assign out_keys = key_chain[STAGES*WIDTH +: WIDTH];
  assign out_tag = tag_chain[STAGES*TAG_W +: TAG_W];

endmodule
