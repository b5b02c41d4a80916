// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module det_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst          // active high
);

  reg stage1_n;
  reg stage2_n;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan test drives the reset straight from the pin.
  assign rst = test_mode ? ~rst_n_in : ~stage2_n;

endmodule
