// Latch-based clock gate; synthesis maps it to the kit's integrated clock gate
module mts_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gclk
);

  reg enable_latched;

  always @(*) begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gclk = clk & enable_latched;

endmodule
