// Property of the reset synchronizer in test mode, for
// scripts/checks/reset_bypass_proof.sh: with test_mode at 1 the reset
// output follows the pin alone, whatever its two flops hold.
module reset_bypass_props (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst
);
  det_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst       (rst)
  );

  always @* begin
    if (test_mode)
      assert (rst == !rst_n_in);
  end
endmodule
