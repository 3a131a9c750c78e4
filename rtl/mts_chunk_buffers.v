// Three chunk buffers of eight banks, macro k = 8 * buffer + bank. Each macro has its
// own port register and read register, which are placed in its channel. Because the
// buffer roles never overlap, the port register takes at most one of the fill writes,
// the merge write and the merge read in a cycle. The read register captures the macro
// output only in the cycle after a read and holds it until the next one.
module mts_chunk_buffers (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,

  // Fill writes
  input  wire [1:0]       fill_wr_en,
  input  wire [1:0]       fill_wr_buffer,
  input  wire [2:0]       fill_wr_bank0,
  input  wire [2:0]       fill_wr_bank1,
  input  wire [7:0]       fill_wr_word0,
  input  wire [7:0]       fill_wr_word1,
  input  wire [96:0]      fill_wr_data0,
  input  wire [96:0]      fill_wr_data1,

  // Merge reads
  input  wire [7:0]       rd_en,
  input  wire [8*8-1:0]   rd_word,
  input  wire [1:0]       src_buffer,
  output wire [24*97-1:0] rd_data,

  // Merge write
  input  wire             mw_en,
  input  wire [2:0]       mw_bank,
  input  wire [7:0]       mw_word,
  input  wire [96:0]      mw_data,
  input  wire [1:0]       dst_buffer
);

  genvar k;

  generate
    for (k = 0; k < 24; k = k + 1) begin : g_sram
      localparam [4:0] MACRO = k;
      localparam [1:0] BUFFER = MACRO[4:3];
      localparam [2:0] BANK = MACRO[2:0];

      reg         ce_q;
      reg         we_q;
      reg         read_q;
      reg [7:0]   addr_q;
      reg [96:0]  wdata_q;
      reg [96:0]  rdata_q;
      wire [127:0] macro_rdata;
      wire        port_clk;
      wire        read_clk;

      // Port select
      wire fill0_hit = fill_wr_en[0] & (fill_wr_buffer == BUFFER) & (fill_wr_bank0 == BANK);
      wire fill1_hit = fill_wr_en[1] & (fill_wr_buffer == BUFFER) & (fill_wr_bank1 == BANK);
      wire merge_write_hit = mw_en & (dst_buffer == BUFFER) & (mw_bank == BANK);
      wire merge_read_hit = rd_en[BANK] & (src_buffer == BUFFER);
      wire write_hit = fill0_hit | fill1_hit | merge_write_hit;
      wire access = write_hit | merge_read_hit;

      wire [7:0] addr_next = fill0_hit ? fill_wr_word0
                           : fill1_hit ? fill_wr_word1
                           : merge_write_hit ? mw_word
                           : rd_word[8*BANK +: 8];
      wire [96:0] wdata_next = fill0_hit ? fill_wr_data0
                             : fill1_hit ? fill_wr_data1
                             : mw_data;

      // Port register
      always @(posedge clk) begin
        if (rst) begin
          ce_q <= 1'b0;
          we_q <= 1'b0;
          read_q <= 1'b0;
        end else begin
          ce_q <= access;
          we_q <= write_hit;
          read_q <= ce_q & ~we_q;
        end
      end

      mts_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gclk        (port_clk)
      );

      always @(posedge port_clk) begin
        addr_q <= addr_next;
        wdata_q <= wdata_next;
      end

      mts_sram u_sram (
        .clk   (clk),
        .ce    (ce_q),
        .we    (we_q),
        .addr  (addr_q),
        .wdata ({31'd0, wdata_q}),
        .rdata (macro_rdata)
      );

      // Read register
      mts_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (scan_en),
        .gclk        (read_clk)
      );

      always @(posedge read_clk) begin
        rdata_q <= macro_rdata[96:0];
      end

      assign rd_data[97*k +: 97] = rdata_q;
    end
  endgenerate

endmodule
