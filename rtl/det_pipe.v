// Registered valid/data stages for a long route across the die.
module det_pipe #(
  parameter WIDTH  = 32,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data
);

  wire [STAGES:0]         stage_valid;
  wire [WIDTH*(STAGES+1)-1:0] stage_data;

  assign stage_valid[0] = in_valid;
  assign stage_data[WIDTH-1:0] = in_data;

  genvar s;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : g_stage
      reg             valid_q;
      reg [WIDTH-1:0] data_q;
      wire            data_clk;

      det_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid[s]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge clk) begin
        if (rst)
          valid_q <= 1'b0;
        else
          valid_q <= stage_valid[s];
      end

      always @(posedge data_clk) begin
        data_q <= stage_data[WIDTH*s +: WIDTH];
      end

      assign stage_valid[s+1] = valid_q;
      assign stage_data[WIDTH*(s+1) +: WIDTH] = data_q;
    end
  endgenerate

  assign out_valid = stage_valid[STAGES];
  assign out_data  = stage_data[WIDTH*STAGES +: WIDTH];

endmodule
