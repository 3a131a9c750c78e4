// Eight-way merger for the three passes of a chunk. Each way walks one run of the
// current group and refills its prefetch entries through a round-robin arbiter per
// bank, the chunk buffer macros and a crossbar, four cycles from request to entry.
// A tree of seven two-input nodes passes one record per cycle, and an end-of-run
// marker from every way closes each group. The root feeds the merge writer in
// passes 1 and 2 and the continuity generator in pass 3, where row credits pace it.
module mts_merger #(
  parameter SORT_BLOCK     = 16,
  parameter ROW_FIFO_DEPTH = 8
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,

  // Pass control
  input  wire             pass_start,
  input  wire [1:0]       pass_num,
  input  wire [1:0]       pass_src,
  input  wire [1:0]       pass_dst,
  input  wire [11:0]      pass_length,
  output reg              pass_done,

  // Merge reads
  output wire [7:0]       rd_en,
  output wire [8*8-1:0]   rd_word,
  output wire [1:0]       src_buffer,
  input  wire [24*97-1:0] rd_data,

  // Merge write
  output reg              mw_en,
  output wire [2:0]       mw_bank,
  output wire [7:0]       mw_word,
  output wire [96:0]      mw_data,
  output wire [1:0]       dst_buffer,

  // Pass 3 stream
  output reg              out_valid,
  output wire [96:0]      out_rec,
  output wire             out_first,
  output wire             out_last,
  input  wire             row_credit_return,

  output wire             busy
);

  localparam POSITION_W = 15;
  localparam ITEM_W = 98;
  localparam CREDIT_W = $clog2(ROW_FIFO_DEPTH + 1);
  localparam integer PASS1_LENGTH = SORT_BLOCK;
  localparam integer PASS2_LENGTH = 8 * SORT_BLOCK;
  localparam integer PASS3_LENGTH = 64 * SORT_BLOCK;
  localparam integer FIFO_DEPTH = ROW_FIFO_DEPTH;
  localparam [11:0] RUN_PASS1 = PASS1_LENGTH[11:0];
  localparam [11:0] RUN_PASS2 = PASS2_LENGTH[11:0];
  localparam [11:0] RUN_PASS3 = PASS3_LENGTH[11:0];
  localparam [CREDIT_W-1:0] ROW_CREDITS = FIFO_DEPTH[CREDIT_W-1:0];

  genvar w;
  genvar b;
  genvar n;
  integer i;

  // Pass constants
  reg [11:0] run_length;

  always @(*) begin
    case (pass_num)
      2'd2:    run_length = RUN_PASS2;
      2'd3:    run_length = RUN_PASS3;
      default: run_length = RUN_PASS1;
    endcase
  end

  wire [POSITION_W-1:0] group_span = {run_length, 3'b000};

  reg                   pass_active_q;
  reg                   pass_init_q;
  reg  [11:0]           run_length_q;
  reg  [10:0]           run_mask_q;
  reg  [10:0]           last_position_q;
  reg  [11:0]           length_q;
  reg  [POSITION_W-1:0] group_span_q;
  reg  [POSITION_W-1:0] group_mask_q;
  reg  [1:0]            src_q;
  reg  [1:0]            dst_q;
  reg                   final_pass_q;
  wire                  pass_clk;

  mts_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always @(posedge pass_clk) begin
    run_length_q <= run_length;
    run_mask_q <= run_length[10:0] - 11'd1;
    last_position_q <= pass_length[10:0] - 11'd1;
    length_q <= pass_length;
    group_span_q <= group_span;
    group_mask_q <= ~(group_span - {{(POSITION_W-1){1'b0}}, 1'b1});
    src_q <= pass_src;
    dst_q <= pass_dst;
    final_pass_q <= pass_num == 2'd3;
  end

  assign src_buffer = src_q;
  assign dst_buffer = dst_q;

  // Ways
  wire [8*8-1:0]      way_request;
  wire [8*8-1:0]      way_request_word;
  wire [7:0]          way_grant;
  wire [7:0]          way_arrival_valid;
  wire [8*97-1:0]     way_arrival_record;
  wire [7:0]          way_head_valid;
  wire [8*ITEM_W-1:0] way_head_item;
  wire [7:0]          way_pop;

  generate
    for (w = 0; w < 8; w = w + 1) begin : g_way
      localparam [2:0] WAY_INDEX = w;

      // Way offset, w times the run length
      wire [POSITION_W-1:0] init_start = ({POSITION_W{WAY_INDEX[0]}} & {3'b000, run_length_q})
                                       | ({POSITION_W{WAY_INDEX[1]}} & {2'b00, run_length_q, 1'b0})
                                       | ({POSITION_W{WAY_INDEX[2]}} & {1'b0, run_length_q, 2'b00});
      wire [POSITION_W-1:0] init_next = init_start | group_span_q;
      wire init_filled = init_start < {3'b000, length_q};

      mts_merge_way #(
        .WAY        (w),
        .POSITION_W (POSITION_W)
      ) u_way (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .init           (pass_init_q),
        .init_start     (init_start[10:0]),
        .init_next      (init_next),
        .init_filled    (init_filled),
        .run_mask       (run_mask_q),
        .last_position  (last_position_q),
        .group_span     (group_span_q),
        .group_mask     (group_mask_q),
        .request        (way_request[8*w +: 8]),
        .request_word   (way_request_word[8*w +: 8]),
        .request_grant  (way_grant[w]),
        .arrival_valid  (way_arrival_valid[w]),
        .arrival_record (way_arrival_record[97*w +: 97]),
        .head_valid     (way_head_valid[w]),
        .head_item      (way_head_item[ITEM_W*w +: ITEM_W]),
        .head_pop       (way_pop[w])
      );
    end
  endgenerate

  // Bank arbiters and read pipeline
  wire [8*8-1:0]  grant_matrix;
  wire [7:0]      read_valid;
  wire [8*3-1:0]  read_way;
  wire [8*97-1:0] bank_record;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire [7:0] request;
      wire [7:0] grant;
      wire       grant_valid;
      wire [2:0] grant_way;
      reg  [7:0] word;
      reg  [2:0] stage_valid_q;
      reg  [2:0] stage1_way_q;
      reg  [2:0] stage2_way_q;
      reg  [2:0] stage3_way_q;
      reg  [2:0] source_q;

      for (w = 0; w < 8; w = w + 1) begin : g_request
        assign request[w] = way_request[8*w + b];
      end

      mts_merge_arbiter u_arbiter (
        .clk         (clk),
        .rst         (rst),
        .request     (request),
        .grant       (grant),
        .grant_valid (grant_valid),
        .grant_way   (grant_way)
      );

      always @(*) begin
        word = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
          word = word | ({8{grant[i]}} & way_request_word[8*i +: 8]);
        end
      end

      assign rd_en[b] = grant_valid;
      assign rd_word[8*b +: 8] = word;
      assign grant_matrix[8*b +: 8] = grant;

      // Way of each read, aligned with port register, macro and read register
      always @(posedge clk) begin
        if (rst)
          stage_valid_q <= 3'd0;
        else
          stage_valid_q <= {stage_valid_q[1:0], grant_valid};
      end

      always @(posedge clk) begin
        stage1_way_q <= grant_way;
        stage2_way_q <= stage1_way_q;
        stage3_way_q <= stage2_way_q;
      end

      assign read_valid[b] = stage_valid_q[2];
      assign read_way[3*b +: 3] = stage3_way_q;

      // Source buffer select ahead of the per-way select. Each bank keeps its own
      // one-hot copy of the source buffer to avoid one select net of 776 loads.
      always @(posedge pass_clk) begin
        source_q <= 3'd1 << pass_src;
      end

      assign bank_record[97*b +: 97] = ({97{source_q[0]}} & rd_data[97*b +: 97])
                                     | ({97{source_q[1]}} & rd_data[97*(8+b) +: 97])
                                     | ({97{source_q[2]}} & rd_data[97*(16+b) +: 97]);
    end
  endgenerate

  // Crossbar
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_crossbar
      localparam [2:0] WAY_INDEX = w;

      reg  [7:0]  hit;
      reg  [96:0] record;

      always @(*) begin
        record = 97'd0;
        for (i = 0; i < 8; i = i + 1) begin
          hit[i] = read_valid[i] & (read_way[3*i +: 3] == WAY_INDEX);
          record = record | ({97{hit[i]}} & bank_record[97*i +: 97]);
        end
      end

      assign way_arrival_valid[w] = hit != 8'd0;
      assign way_arrival_record[97*w +: 97] = record;

      assign way_grant[w] = grant_matrix[w] | grant_matrix[8+w] | grant_matrix[16+w] | grant_matrix[24+w]
                          | grant_matrix[32+w] | grant_matrix[40+w] | grant_matrix[48+w] | grant_matrix[56+w];
    end
  endgenerate

  // Tree: nodes 0 to 3 take way pairs, 4 and 5 take node pairs, 6 is the root
  wire [6:0]          node_valid;
  wire [7*ITEM_W-1:0] node_item;
  wire [6:0]          node_pop;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_leaf
      mts_merge_node #(
        .ITEM_W (ITEM_W)
      ) u_node (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .left_valid  (way_head_valid[2*n]),
        .left_item   (way_head_item[ITEM_W*(2*n) +: ITEM_W]),
        .left_pop    (way_pop[2*n]),
        .right_valid (way_head_valid[2*n+1]),
        .right_item  (way_head_item[ITEM_W*(2*n+1) +: ITEM_W]),
        .right_pop   (way_pop[2*n+1]),
        .head_valid  (node_valid[n]),
        .head_item   (node_item[ITEM_W*n +: ITEM_W]),
        .head_pop    (node_pop[n])
      );
    end

    for (n = 4; n < 7; n = n + 1) begin : g_inner
      mts_merge_node #(
        .ITEM_W (ITEM_W)
      ) u_node (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .left_valid  (node_valid[2*(n-4)]),
        .left_item   (node_item[ITEM_W*(2*(n-4)) +: ITEM_W]),
        .left_pop    (node_pop[2*(n-4)]),
        .right_valid (node_valid[2*(n-4)+1]),
        .right_item  (node_item[ITEM_W*(2*(n-4)+1) +: ITEM_W]),
        .right_pop   (node_pop[2*(n-4)+1]),
        .head_valid  (node_valid[n]),
        .head_item   (node_item[ITEM_W*n +: ITEM_W]),
        .head_pop    (node_pop[n])
      );
    end
  endgenerate

  // Root
  wire [ITEM_W-1:0] root_item = node_item[ITEM_W*6 +: ITEM_W];
  wire root_marker = root_item[ITEM_W-1];

  reg [CREDIT_W-1:0] row_credits_q;

  wire root_pop = node_valid[6] & (root_marker | ~final_pass_q | (row_credits_q != {CREDIT_W{1'b0}}));
  wire record_out = root_pop & ~root_marker;
  wire marker_out = root_pop & root_marker;

  assign node_pop[6] = root_pop;

  // Output position and group
  reg  [11:0] out_position_q;
  reg  [2:0]  out_group_q;

  always @(posedge clk) begin
    if (rst | pass_start) begin
      out_position_q <= 12'd0;
      out_group_q <= 3'd0;
    end else begin
      if (record_out)
        out_position_q <= out_position_q + 12'd1;
      if (marker_out)
        out_group_q <= out_group_q + 3'd1;
    end
  end

  // Pass end
  // The marker of the last group leaves the root after the last record. Every way has
  // sent its final marker by then, and the tree and the read pipeline are empty.
  always @(posedge clk) begin
    if (rst) begin
      pass_active_q <= 1'b0;
      pass_init_q <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= marker_out & (out_position_q == length_q);
      pass_init_q <= pass_start;
      if (pass_start)
        pass_active_q <= 1'b1;
      else if (marker_out & (out_position_q == length_q))
        pass_active_q <= 1'b0;
    end
  end

  // Merge writer and stream register
  reg  [96:0] write_record_q;
  reg  [2:0]  write_bank_q;
  reg  [7:0]  write_word_q;
  reg         write_first_q;
  reg         write_last_q;
  wire        write_clk;

  always @(posedge clk) begin
    if (rst) begin
      mw_en <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mw_en <= record_out & ~final_pass_q;
      out_valid <= record_out & final_pass_q;
    end
  end

  mts_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (record_out),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always @(posedge write_clk) begin
    write_record_q <= root_item[96:0];
    write_bank_q <= out_position_q[2:0] + out_group_q;
    write_word_q <= out_position_q[10:3];
    write_first_q <= out_position_q == 12'd0;
    write_last_q <= out_position_q == {1'b0, last_position_q};
  end

  assign mw_bank = write_bank_q;
  assign mw_word = write_word_q;
  assign mw_data = write_record_q;
  assign out_rec = write_record_q;
  assign out_first = write_first_q;
  assign out_last = write_last_q;

  // Row credits
  wire credit_take = record_out & final_pass_q;

  always @(posedge clk) begin
    if (rst)
      row_credits_q <= ROW_CREDITS;
    else if (credit_take & ~row_credit_return)
      row_credits_q <= row_credits_q - {{(CREDIT_W-1){1'b0}}, 1'b1};
    else if (row_credit_return & ~credit_take)
      row_credits_q <= row_credits_q + {{(CREDIT_W-1){1'b0}}, 1'b1};
  end

  assign busy = pass_active_q | mw_en | out_valid;

endmodule
