// Row buffer and AXI4-Stream source. Rows go into an eight-entry FIFO whose
// free entries are the merger's credits, and every row that leaves the FIFO
// returns one credit. The FIFO feeds the output register through a skid
// register, so m_axis_row_tready reaches only those two and never the FIFO.
module mts_row_out (
  input  wire         clk,
  input  wire         rst,
  input  wire         port_rst,
  input  wire         scan_en,
  input  wire         row_valid,
  input  wire [163:0] row_data,
  input  wire         row_last,
  output reg          row_credit_return,
  output reg          m_axis_row_tvalid,
  output wire [255:0] m_axis_row_tdata,
  output reg          m_axis_row_tlast,
  input  wire         m_axis_row_tready,
  output reg          row_done,
  output reg          chunk_done,
  output wire         busy
);

  localparam DEPTH = 8;
  localparam ENTRY_W = 134;

  reg  [3:0]               write_pointer;
  reg  [3:0]               read_pointer;
  wire [DEPTH*ENTRY_W-1:0] entries;

  reg                      skid_valid;
  reg  [ENTRY_W-1:0]       skid_data;
  reg  [ENTRY_W-2:0]       out_data;
  wire                     skid_clk;
  wire                     out_clk;

  // Entry: last, flags, limbs, record
  wire [ENTRY_W-1:0] new_entry = {row_last, row_data[163:128], row_data[96:0]};

  wire fifo_empty = write_pointer == read_pointer;
  wire [ENTRY_W-1:0] head = entries[read_pointer[2:0]*ENTRY_W +: ENTRY_W];

  // FIFO entries
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      localparam [2:0]   SLOT = index;
      wire               entry_clk;
      reg  [ENTRY_W-1:0] entry_data;

      mts_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_valid & (write_pointer[2:0] == SLOT)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk)
        entry_data <= new_entry;

      assign entries[index*ENTRY_W +: ENTRY_W] = entry_data;
    end
  endgenerate

  // The merger holds a credit for every row it sends, so a write never
  // finds the FIFO full.
  always @(posedge clk) begin
    if (rst)
      write_pointer <= 4'd0;
    else if (row_valid)
      write_pointer <= write_pointer + 4'd1;
  end

  // Dequeue into the skid stage
  wire pop = ~fifo_empty & ~skid_valid;
  wire out_load = ~m_axis_row_tvalid | m_axis_row_tready;

  always @(posedge clk) begin
    if (rst)
      read_pointer <= 4'd0;
    else if (pop)
      read_pointer <= read_pointer + 4'd1;
  end

  // The skid register takes every dequeued row, and skid_valid says whether
  // the output register could not take it as well.
  mts_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always @(posedge skid_clk)
    skid_data <= head;

  mts_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load & (skid_valid | pop)),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  wire [ENTRY_W-1:0] out_next = skid_valid ? skid_data : head;

  always @(posedge out_clk)
    out_data <= out_next[ENTRY_W-2:0];

  // Output control
  always @(posedge clk) begin
    if (rst) begin
      m_axis_row_tvalid <= 1'b0;
      m_axis_row_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_rst) begin
      // tvalid drops on the early reset, in the same edge as the reset takes hold
      m_axis_row_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_row_tvalid <= skid_valid | pop;
      if (skid_valid | pop)
        m_axis_row_tlast <= out_next[ENTRY_W-1];
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | pop;
    end
  end

  // Credits and counter pulses
  always @(posedge clk) begin
    if (rst) begin
      row_credit_return <= 1'b0;
      row_done <= 1'b0;
      chunk_done <= 1'b0;
    end else begin
      row_credit_return <= pop;
      row_done <= m_axis_row_tvalid & m_axis_row_tready;
      chunk_done <= m_axis_row_tvalid & m_axis_row_tready & m_axis_row_tlast;
    end
  end

  assign m_axis_row_tdata = {92'd0, out_data[132:97], 31'd0, out_data[96:0]};
  assign busy = ~fifo_empty | skid_valid | m_axis_row_tvalid;

endmodule
