// Integrated clock gate for one pipeline register group.
module det_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,   // scan_en
  output wire gated_clk
);

  reg enable_latched;

  // Latch open while the clock is low, as in the library's ICG cell.
  always @(clk or enable or test_enable) begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
