// Registered copy of the synchronized det_clk reset for one region of the die.
module det_reset_stage #(
  parameter STAGES = 3
) (
  input  wire clk,
  input  wire rst_in,
  input  wire test_mode,
  output wire rst          // active high
);

  reg [STAGES-1:0] delay_q;

  always @(posedge clk) begin
    delay_q <= {delay_q[STAGES-2:0], rst_in};
  end

  // Scan test drives the region reset straight from the synchronizer bypass.
  assign rst = test_mode ? rst_in : delay_q[STAGES-1];

endmodule
