// Slot payload buffer, four banks of SORT_BLOCK entries, two writes and two registered reads a cycle
module mts_slot_buffer #(
  parameter SORT_BLOCK = 16
) (
  input  wire                          clk,
  input  wire                          scan_en,
  input  wire [1:0]                    wr_en,
  input  wire [1:0]                    wr_bank,
  input  wire [$clog2(SORT_BLOCK)-1:0] wr_slot0,
  input  wire [$clog2(SORT_BLOCK)-1:0] wr_slot1,
  input  wire [35:0]                   wr_data0,
  input  wire [35:0]                   wr_data1,
  input  wire [1:0]                    rd_bank,
  input  wire [$clog2(SORT_BLOCK)-1:0] rd_slot0,
  input  wire [$clog2(SORT_BLOCK)-1:0] rd_slot1,
  output reg  [35:0]                   rd_data0,
  output reg  [35:0]                   rd_data1
);

  localparam ENTRIES = 4 * SORT_BLOCK;

  wire [ENTRIES*36-1:0] entry_data;

  genvar bank;
  genvar slot;

  // Records arrive in pairs, so port 0 always carries an even slot and port 1 the odd slot
  // above it. Each entry listens to one port only, which saves a data select per entry.
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      for (slot = 0; slot < SORT_BLOCK; slot = slot + 1) begin : g_slot
        wire       write;
        wire       entry_clk;
        reg [35:0] entry;

        if (slot % 2 == 0) begin : g_even
          assign write = wr_en[0] && wr_bank == bank && wr_slot0 == slot;
        end else begin : g_odd
          assign write = wr_en[1] && wr_bank == bank && wr_slot1 == slot;
        end

        mts_clock_gate u_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        if (slot % 2 == 0) begin : g_even_data
          always @(posedge entry_clk) begin
            entry <= wr_data0;
          end
        end else begin : g_odd_data
          always @(posedge entry_clk) begin
            entry <= wr_data1;
          end
        end

        assign entry_data[(bank*SORT_BLOCK+slot)*36 +: 36] = entry;
      end
    end
  endgenerate

  // Read ports
  always @(posedge clk) begin
    rd_data0 <= entry_data[{rd_bank, rd_slot0}*36 +: 36];
    rd_data1 <= entry_data[{rd_bank, rd_slot1}*36 +: 36];
  end

endmodule
