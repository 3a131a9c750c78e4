// AHB-Lite slave with the block's registers and interrupt. Every transfer
// gets one wait state, in which we register the read data or the write data
// next to the pins, and a write lands at the end of its data phase. The
// address phase is taken by flops without reset, so a transfer that arrives
// in the reset's tail is held until the register logic leaves reset.
module mts_ahb_regs #(
  parameter SORT_BLOCK = 16
) (
  input  wire        clk,
  input  wire        front_rst,
  input  wire        reg_rst,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg  [31:0] ahb_hrdata,
  output reg         ahb_hresp,
  output reg         irq,
  output reg         cfg_inj_en,
  output reg  [4:0]  cfg_inj_bit,
  output reg  [10:0] cfg_inj_index,
  output reg         cfg_write,
  input  wire        snap_valid,
  input  wire [4:0]  snap_err,
  input  wire [31:0] snap_chunk_count,
  input  wire [31:0] snap_row_count,
  input  wire        snap_busy,
  input  wire        stat_core_reset,
  input  wire        stat_core_ready
);

  localparam [9:0] ADDR_ID          = 10'h000;
  localparam [9:0] ADDR_CONFIG      = 10'h001;
  localparam [9:0] ADDR_IRQ_ENABLE  = 10'h002;
  localparam [9:0] ADDR_STATUS      = 10'h003;
  localparam [9:0] ADDR_ERROR       = 10'h004;
  localparam [9:0] ADDR_CHUNK_COUNT = 10'h005;
  localparam [9:0] ADDR_ROW_COUNT   = 10'h006;

  localparam [7:0] BLOCK_SIZE = SORT_BLOCK[7:0];

  reg  [11:0] transfer_address;
  reg         transfer_write;
  reg  [2:0]  transfer_size;
  reg         pending;
  reg  [1:0]  accept_age;
  reg         error_second;
  reg  [4:0]  write_low;
  reg  [4:0]  write_bit;
  reg  [10:0] write_index;
  reg         write_config;
  reg         write_irq_enable;
  reg         write_error;

  reg  [4:0]  irq_enable;
  reg  [4:0]  error;

  // Address phase
  wire accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  always @(posedge clk) begin
    if (accept) begin
      transfer_address <= ahb_haddr;
      transfer_write <= ahb_hwrite;
      transfer_size <= ahb_hsize;
    end
  end

  // Data phase control
  // A transfer left over from before the pin fell is dropped once the
  // synchronized reset shows. One accepted in the last two cycles comes from
  // the tail, because the master drives IDLE while the pin is low, so it is
  // kept and served when reg_rst has ended.
  wire young = accept_age[0] | accept_age[1];
  wire flush = front_rst & ~young;
  wire serve = pending & ~reg_rst & ~flush;
  wire legal = (transfer_size == 3'b010) & (transfer_address[1:0] == 2'b00);

  always @(posedge clk) begin
    accept_age <= {accept_age[0], accept};
    if (accept)
      pending <= 1'b1;
    else if (flush | serve)
      pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (accept) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (serve) begin
      ahb_hreadyout <= legal;
      ahb_hresp <= ~legal;
    end else if (error_second) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= ~pending | flush;
      ahb_hresp <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (front_rst)
      error_second <= 1'b0;
    else
      error_second <= serve & ~legal;
  end

  // Read data
  reg [31:0] read_data;

  always @(*) begin
    case (transfer_address[11:2])
      ADDR_ID:          read_data = {24'h4D5453, BLOCK_SIZE};
      ADDR_CONFIG:      read_data = {5'd0, cfg_inj_index, 3'd0, cfg_inj_bit, 7'd0, cfg_inj_en};
      ADDR_IRQ_ENABLE:  read_data = {27'd0, irq_enable};
      ADDR_STATUS:      read_data = {29'd0, snap_busy, stat_core_ready, stat_core_reset};
      ADDR_ERROR:       read_data = {27'd0, error};
      ADDR_CHUNK_COUNT: read_data = snap_chunk_count;
      ADDR_ROW_COUNT:   read_data = snap_row_count;
      default:          read_data = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (serve)
      ahb_hrdata <= (legal & ~transfer_write) ? read_data : 32'd0;
    else if (front_rst)
      ahb_hrdata <= 32'd0;
  end

  // Write data fields and decoded write strobes
  always @(posedge clk) begin
    if (serve & transfer_write) begin
      write_low <= ahb_hwdata[4:0];
      write_bit <= ahb_hwdata[12:8];
      write_index <= ahb_hwdata[26:16];
    end
  end

  always @(posedge clk) begin
    write_config <= serve & legal & transfer_write & (transfer_address[11:2] == ADDR_CONFIG);
    write_irq_enable <= serve & legal & transfer_write & (transfer_address[11:2] == ADDR_IRQ_ENABLE);
    write_error <= serve & legal & transfer_write & (transfer_address[11:2] == ADDR_ERROR);
  end

  // Registers
  // A snapshot's error events win over a clear of the same bit.
  wire [4:0] error_clear = write_error ? write_low : 5'd0;
  wire [4:0] error_set = snap_valid ? snap_err : 5'd0;

  always @(posedge clk) begin
    if (reg_rst) begin
      cfg_inj_en <= 1'b0;
      cfg_inj_bit <= 5'd0;
      cfg_inj_index <= 11'd0;
      cfg_write <= 1'b0;
      irq_enable <= 5'd0;
      error <= 5'd0;
      irq <= 1'b0;
    end else begin
      if (write_config) begin
        cfg_inj_en <= write_low[0];
        cfg_inj_bit <= write_bit;
        cfg_inj_index <= write_index;
      end
      cfg_write <= write_config;
      if (write_irq_enable)
        irq_enable <= write_low;
      error <= (error & ~error_clear) | error_set;
      irq <= |(error & irq_enable);
    end
  end

endmodule
