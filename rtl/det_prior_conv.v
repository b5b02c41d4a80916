// Converts the prior LLRs of one layer into a mean and variance record, one dimension a cycle.
module det_prior_conv (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        flush,
  input  wire [1:0]  mod,
  input  wire        in_valid,
  input  wire        in_second,    // Q dimension, one cycle after the I dimension of the same layer
  input  wire [1:0]  in_tag,
  input  wire [47:0] in_llrs,      // bit b_i at 6i+5:6i
  output wire        out_valid,
  output wire [1:0]  out_tag,
  output reg  [31:0] out_record    // variance 31:20, mean Q 19:10, mean I 9:0
);

  localparam STAGES = 13;

  // SOFT BITS
  function [7:0] soft_bit;
    input [5:0] llr;
    reg   [5:0] magnitude;
    reg   [7:0] scaled;
    begin
      magnitude = llr[5] ? (6'd0 - llr) : llr;
      if (magnitude <= 6'd4)
        scaled = {2'b00, magnitude} * 8'd24;
      else if (magnitude <= 6'd10)
        scaled = 8'd80 + {magnitude, 2'b00};
      else if (magnitude >= 6'd17)
        scaled = 8'd127;
      else
        scaled = 8'd110 + {2'b00, magnitude};
      soft_bit = llr[5] ? (8'd0 - scaled) : scaled;
    end
  endfunction

  // The I dimension takes the even bits and Q the odd bits.
  wire [31:0] soft_value;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_soft
      wire [5:0] llr = in_second ? in_llrs[12*j + 6 +: 6] : in_llrs[12*j +: 6];

      assign soft_value[8*j +: 8] = soft_bit(llr);
    end
  endgenerate

  // VALID, DIMENSION AND TAG
  reg [STAGES-1:0]   valid_q;
  reg [STAGES-1:0]   second_q;
  reg [2*STAGES-1:0] tag_q;

  wire [STAGES-1:0] enable = {valid_q[STAGES-2:0], in_valid};

  always @(posedge clk) begin
    if (rst | flush) begin
      valid_q  <= {STAGES{1'b0}};
      second_q <= {STAGES{1'b0}};
      tag_q    <= {2*STAGES{1'b0}};
    end else begin
      valid_q  <= {valid_q[STAGES-2:0], in_valid};
      second_q <= {second_q[STAGES-2:0], in_second};
      tag_q    <= {tag_q[2*STAGES-3:0], in_tag};
    end
  end

  assign out_valid = valid_q[STAGES-1] & second_q[STAGES-1];
  assign out_tag   = tag_q[2*STAGES-1 -: 2];

  // STAGE 1, SOFT BITS
  wire soft_clk;

  det_clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gated_clk   (soft_clk)
  );

  reg [31:0] soft_q;

  always @(posedge soft_clk) begin
    soft_q <= soft_value;
  end

  // STAGES 2 TO 10
  wire signed [20:0] mean_scaled;
  wire        [15:0] variance;

  det_prior_dim u_dim (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (enable[9:1]),
    .mod          (mod),
    .soft_value   (soft_q),
    .mean_scaled  (mean_scaled),
    .variance     (variance)
  );

  // STAGE 11, I HELD, THEN SYMBOL UNITS WITH Q
  // The record only moves on after its Q dimension, so stage 11 loads the I
  // results into a holding register and passes the Q cycle on.
  wire first_done  = enable[10] & ~second_q[9];
  wire second_done = enable[10] & second_q[9];

  wire hold_clk;
  wire clk_s11;
  wire clk_s12;
  wire clk_s13;

  det_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (first_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  det_clock_gate u_gate_s11 (
    .clk         (clk),
    .enable      (second_done),
    .test_enable (scan_en),
    .gated_clk   (clk_s11)
  );

  det_clock_gate u_gate_s12 (
    .clk         (clk),
    .enable      (enable[11] & second_q[10]),
    .test_enable (scan_en),
    .gated_clk   (clk_s12)
  );

  det_clock_gate u_gate_s13 (
    .clk         (clk),
    .enable      (enable[12] & second_q[11]),
    .test_enable (scan_en),
    .gated_clk   (clk_s13)
  );

  reg signed [20:0] mean_scaled_i;
  reg        [15:0] variance_i;

  always @(posedge hold_clk) begin
    mean_scaled_i <= mean_scaled;
    variance_i    <= variance;
  end

  function [9:0] mean_symbol;
    input signed [20:0] scaled;
    reg   signed [20:0] rounded;
    begin
      rounded = (scaled + 21'sd64) >>> 7;
      if (rounded > 21'sd511)
        mean_symbol = 10'd511;
      else if (rounded < -21'sd512)
        mean_symbol = 10'd512;
      else
        mean_symbol = rounded[9:0];
    end
  endfunction

  reg [9:0]  mean_i_s11;
  reg [9:0]  mean_q_s11;
  reg [16:0] variance_sum_s11;

  always @(posedge clk_s11) begin
    mean_i_s11       <= mean_symbol(mean_scaled_i);
    mean_q_s11       <= mean_symbol(mean_scaled);
    variance_sum_s11 <= {1'b0, variance_i} + {1'b0, variance};
  end

  // STAGE 12, VARIANCE IN SYMBOL UNITS
  // (V_I + V_Q) G^2 as a sum of shifted copies (8281 = 8192 + 64 + 16 + 8 + 1,
  // 1600 = 1024 + 512 + 64, 400 = 256 + 128 + 16, 100 = 64 + 32 + 4).
  wire [30:0] v = {14'd0, variance_sum_s11};

  reg [30:0] square_term1;
  reg [30:0] square_term2;
  reg [30:0] square_term3;
  reg [30:0] square_term4;

  always @(*) begin
    case (mod)
      2'd0: begin
        square_term1 = {v[17:0], 13'd0};
        square_term2 = {v[24:0], 6'd0};
        square_term3 = {v[26:0], 4'd0};
        square_term4 = {v[27:0], 3'd0} + v;
      end
      2'd1: begin
        square_term1 = {v[20:0], 10'd0};
        square_term2 = {v[21:0], 9'd0};
        square_term3 = {v[24:0], 6'd0};
        square_term4 = 31'd0;
      end
      2'd2: begin
        square_term1 = {v[22:0], 8'd0};
        square_term2 = {v[23:0], 7'd0};
        square_term3 = {v[26:0], 4'd0};
        square_term4 = 31'd0;
      end
      default: begin
        square_term1 = {v[24:0], 6'd0};
        square_term2 = {v[25:0], 5'd0};
        square_term3 = {v[28:0], 2'd0};
        square_term4 = 31'd0;
      end
    endcase
  end

  reg [9:0]  mean_i_s12;
  reg [9:0]  mean_q_s12;
  reg [30:0] variance_scaled_s12;

  always @(posedge clk_s12) begin
    mean_i_s12          <= mean_i_s11;
    mean_q_s12          <= mean_q_s11;
    variance_scaled_s12 <= square_term1 + square_term2 + square_term3 + square_term4;
  end

  // STAGE 13, VARIANCE CLAMP
  wire [17:0] variance_shift;
  wire [12:0] unused_variance_low;

  assign {variance_shift, unused_variance_low} = variance_scaled_s12 + 31'd4096;

  always @(posedge clk_s13) begin
    if (variance_shift > 18'd256)
      out_record <= {12'd256, mean_q_s12, mean_i_s12};
    else
      out_record <= {variance_shift[11:0], mean_q_s12, mean_i_s12};
  end

endmodule
