// Mean and variance of one PAM dimension from its soft bits.
module det_prior_dim (
  input  wire               clk,
  input  wire               scan_en,
  input  wire [8:0]         stage_enable,   // valid entering stages 1 to 9
  input  wire [1:0]         mod,
  input  wire [31:0]        soft_value,     // t of bit c_j at 8j+7:8j, LSB 1/128
  output reg  signed [20:0] mean_scaled,    // E G, rounded down to symbol units later
  output reg         [15:0] variance        // V, LSB 1/128 of a PAM unit squared
);

  wire [8:0] stage_clk;

  genvar s;
  generate
    for (s = 0; s < 9; s = s + 1) begin : g_gate
      det_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[s])
      );
    end
  endgenerate

  wire signed [7:0] t0 = soft_value[7:0];
  wire signed [7:0] t1 = soft_value[15:8];
  wire signed [7:0] t2 = soft_value[23:16];
  wire signed [7:0] t3 = soft_value[31:24];

  // STAGE 1, INNERMOST BIT
  // The first step starts from M = 128, where rsh(T M, 7) is T itself.
  reg signed [7:0] first_t;
  reg signed [7:0] second_t;
  reg signed [7:0] third_t;

  always @(*) begin
    case (mod)
      2'd1: begin
        first_t  = t1;
        second_t = 8'sd0;
        third_t  = 8'sd0;
      end
      2'd2: begin
        first_t  = t2;
        second_t = t1;
        third_t  = 8'sd0;
      end
      2'd3: begin
        first_t  = t3;
        second_t = t2;
        third_t  = t1;
      end
      default: begin
        first_t  = 8'sd0;
        second_t = 8'sd0;
        third_t  = 8'sd0;
      end
    endcase
  end

  wire signed [12:0] first_t_wide = {{5{first_t[7]}}, first_t};
  wire signed [16:0] first_t_quad = {{7{first_t[7]}}, first_t, 2'b00};

  reg signed [12:0] m1;
  reg signed [16:0] q1;
  reg signed [7:0]  t0_s1;
  reg signed [7:0]  second_s1;
  reg signed [7:0]  third_s1;

  always @(posedge stage_clk[0]) begin
    if (mod == 2'd0) begin
      m1 <= 13'sd128;
      q1 <= 17'sd128;
    end else begin
      m1 <= 13'sd256 - first_t_wide;
      q1 <= 17'sd640 - first_t_quad;
    end
    t0_s1     <= t0;
    second_s1 <= second_t;
    third_s1  <= third_t;
  end

  // STAGE 2, SECOND BIT PRODUCT
  reg signed [20:0] p2;
  reg signed [12:0] m2;
  reg signed [16:0] q2;
  reg signed [7:0]  t0_s2;
  reg signed [7:0]  third_s2;

  always @(posedge stage_clk[1]) begin
    p2       <= second_s1 * m1;
    m2       <= m1;
    q2       <= q1;
    t0_s2    <= t0_s1;
    third_s2 <= third_s1;
  end

  // STAGE 3, SECOND BIT UPDATE, W = 4
  wire [12:0] p2_m;
  wire [16:0] p2_q;
  wire [7:0]  unused_p2_m;
  wire [3:0]  unused_p2_q;

  assign {unused_p2_m, p2_m} = (p2 + 21'sd64) >>> 7;
  assign {unused_p2_q, p2_q} = (p2 + 21'sd8) >>> 4;

  reg signed [12:0] m3;
  reg signed [16:0] q3;
  reg signed [7:0]  t0_s3;
  reg signed [7:0]  third_s3;

  always @(posedge stage_clk[2]) begin
    if (mod[1]) begin
      m3 <= 13'sd512 - p2_m;
      q3 <= 17'sd2048 - p2_q + q2;
    end else begin
      m3 <= m2;
      q3 <= q2;
    end
    t0_s3    <= t0_s2;
    third_s3 <= third_s2;
  end

  // STAGE 4, THIRD BIT PRODUCT
  reg signed [20:0] p4;
  reg signed [12:0] m4;
  reg signed [16:0] q4;
  reg signed [7:0]  t0_s4;

  always @(posedge stage_clk[3]) begin
    p4    <= third_s3 * m3;
    m4    <= m3;
    q4    <= q3;
    t0_s4 <= t0_s3;
  end

  // STAGE 5, THIRD BIT UPDATE, W = 8
  wire [12:0] p4_m;
  wire [16:0] p4_q;
  wire [7:0]  unused_p4_m;
  wire [3:0]  unused_p4_q;

  assign {unused_p4_m, p4_m} = (p4 + 21'sd64) >>> 7;
  assign {unused_p4_q, p4_q} = (p4 + 21'sd4) >>> 3;

  reg signed [12:0] m5;
  reg signed [16:0] q5;
  reg signed [7:0]  t0_s5;

  always @(posedge stage_clk[4]) begin
    if (mod == 2'd3) begin
      m5 <= 13'sd1024 - p4_m;
      q5 <= 17'sd8192 - p4_q + q4;
    end else begin
      m5 <= m4;
      q5 <= q4;
    end
    t0_s5 <= t0_s4;
  end

  // STAGE 6, MEAN PRODUCT
  reg signed [20:0] p6;
  reg signed [16:0] q6;

  always @(posedge stage_clk[5]) begin
    p6 <= t0_s5 * m5;
    q6 <= q5;
  end

  // STAGE 7, MEAN
  // E E is taken as the square of |E|, which is narrower and faster than
  // the signed product.
  wire signed [12:0] e7;
  wire        [7:0]  unused_e7;

  assign {unused_e7, e7} = (p6 + 21'sd64) >>> 7;

  reg signed [12:0] e7_q;
  reg        [11:0] e7_magnitude;
  reg signed [16:0] q7;

  always @(posedge stage_clk[6]) begin
    e7_q         <= e7;
    e7_magnitude <= e7[12] ? 12'd0 - e7[11:0] : e7[11:0];
    q7           <= q6;
  end

  // STAGE 8, SQUARE OF THE MEAN
  wire [23:0] e7_square = e7_magnitude * e7_magnitude;

  reg signed [12:0] e8;
  reg signed [25:0] ee8;
  reg signed [16:0] q8;

  always @(posedge stage_clk[7]) begin
    e8  <= e7_q;
    ee8 <= {2'b00, e7_square};
    q8  <= q7;
  end

  // STAGE 9, VARIANCE AND SCALED MEAN
  // E G as a sum of shifted copies of E (91 = 64 + 16 + 8 + 2 + 1, 40 = 32 + 8,
  // 20 = 16 + 4, 10 = 8 + 2).
  wire [20:0] e_wide = {{8{e8[12]}}, e8};

  reg [20:0] step_term1;
  reg [20:0] step_term2;
  reg [20:0] step_term3;

  always @(*) begin
    case (mod)
      2'd0: begin
        step_term1 = {e_wide[14:0], 6'd0};
        step_term2 = {e_wide[16:0], 4'd0};
        step_term3 = {e_wide[17:0], 3'd0} + {e_wide[19:0], 1'b0} + e_wide;
      end
      2'd1: begin
        step_term1 = {e_wide[15:0], 5'd0};
        step_term2 = {e_wide[17:0], 3'd0};
        step_term3 = 21'd0;
      end
      2'd2: begin
        step_term1 = {e_wide[16:0], 4'd0};
        step_term2 = {e_wide[18:0], 2'd0};
        step_term3 = 21'd0;
      end
      default: begin
        step_term1 = {e_wide[17:0], 3'd0};
        step_term2 = {e_wide[19:0], 1'b0};
        step_term3 = 21'd0;
      end
    endcase
  end

  wire signed [25:0] ee_round = (ee8 + 26'sd64) >>> 7;
  wire        v_negative;
  wire [8:0]  unused_v;
  wire [15:0] v_low;

  assign {v_negative, unused_v, v_low} = {{9{q8[16]}}, q8} - ee_round;

  always @(posedge stage_clk[8]) begin
    mean_scaled <= step_term1 + step_term2 + step_term3;
    if (v_negative)
      variance <= 16'd0;
    else
      variance <= v_low;
  end

endmodule
