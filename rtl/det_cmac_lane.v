// Complex multiply-accumulate lane for one antenna, with that antenna's residual registers.
module det_cmac_lane (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        load_en,          // slot cycle
  input  wire        product_en,       // slot + 1
  input  wire        result_en,        // slot + 2, update and filter
  input  wire [2:0]  residual_en,      // slot + 2, cancellation after layer 1, 2, 3
  input  wire [1:0]  mode,
  input  wire [19:0] operand_a,        // 10-bit I and Q, I low
  input  wire [23:0] operand_b,        // 12-bit I and Q
  input  wire [23:0] operand_c,        // 12-bit I and Q
  output wire [33:0] result,           // 17-bit I and Q
  output wire [71:0] residual          // residual i at 24i+23:24i
);

  localparam MODE_CANCEL = 2'd0;       // sat(c - rsh(cmul(a, b), 7), 12)
  localparam MODE_UPDATE = 2'd1;       // sat(c - rsh(cmul(a, b), 6), 10)
  localparam MODE_FILTER = 2'd2;       // rsh(cmulc(a, b), 6)

  function [11:0] clip12;
    input signed [17:0] value;
    begin
      if (value > 2047)
        clip12 = 12'h7ff;
      else if (value < -2048)
        clip12 = 12'h800;
      else
        clip12 = value[11:0];
    end
  endfunction

  function [9:0] clip10;
    input signed [17:0] value;
    begin
      if (value > 511)
        clip10 = 10'h1ff;
      else if (value < -512)
        clip10 = 10'h200;
      else
        clip10 = value[9:0];
    end
  endfunction

  // CLOCK GATES
  wire load_clk;
  wire product_clk;
  wire result_clk;
  wire [2:0] residual_clk;

  det_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_en),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  det_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_en),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  det_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_en),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  genvar index;
  generate
    for (index = 0; index < 3; index = index + 1) begin : residual_gate_g
      det_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (residual_en[index]),
        .test_enable (scan_en),
        .gated_clk   (residual_clk[index])
      );
    end
  endgenerate

  // OPERANDS
  reg [19:0] a_q;
  reg [23:0] b_q;
  reg [23:0] c_q;
  reg [1:0]  mode_q;

  always @(posedge load_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    c_q <= operand_c;
    mode_q <= mode;
  end

  // PRODUCTS
  wire signed [9:0]  a_re = a_q[9:0];
  wire signed [9:0]  a_im = a_q[19:10];
  wire signed [11:0] b_re = b_q[11:0];
  wire signed [11:0] b_im = b_q[23:12];

  wire signed [21:0] ii = a_re * b_re;
  wire signed [21:0] qq = a_im * b_im;
  wire signed [21:0] iq = a_re * b_im;
  wire signed [21:0] qi = a_im * b_re;

  reg signed [21:0] ii_q;
  reg signed [21:0] qq_q;
  reg signed [21:0] iq_q;
  reg signed [21:0] qi_q;
  reg        [23:0] c_pass_q;
  reg        [1:0]  mode_pass_q;

  always @(posedge product_clk) begin
    ii_q <= ii;
    qq_q <= qq;
    iq_q <= iq;
    qi_q <= qi;
    c_pass_q <= c_q;
    mode_pass_q <= mode_q;
  end

  // COMBINE AND ROUND
  // Every mode is written as one sum shifted right by 7 bits, so the complex add, the rounding
  // and the subtraction from c share one carry-save adder. Update and filter double the products
  // to turn their 6-bit shift into 7. Negated terms enter inverted, with the +1 in the constant.
  wire cancel = (mode_pass_q == MODE_CANCEL);
  wire update = (mode_pass_q == MODE_UPDATE);
  wire filter = (mode_pass_q == MODE_FILTER);

  wire signed [11:0] c_re = c_pass_q[11:0];
  wire signed [11:0] c_im = c_pass_q[23:12];
  wire signed [24:0] c_re_term = filter ? 25'd0 : {{6{c_re[11]}}, c_re, 7'd0};
  wire signed [24:0] c_im_term = filter ? 25'd0 : {{6{c_im[11]}}, c_im, 7'd0};

  wire signed [24:0] ii_scaled = cancel ? {{3{ii_q[21]}}, ii_q} : {{2{ii_q[21]}}, ii_q, 1'b0};
  wire signed [24:0] qq_scaled = cancel ? {{3{qq_q[21]}}, qq_q} : {{2{qq_q[21]}}, qq_q, 1'b0};
  wire signed [24:0] iq_scaled = cancel ? {{3{iq_q[21]}}, iq_q} : {{2{iq_q[21]}}, iq_q, 1'b0};
  wire signed [24:0] qi_scaled = cancel ? {{3{qi_q[21]}}, qi_q} : {{2{qi_q[21]}}, qi_q, 1'b0};

  wire signed [24:0] ii_term = filter ? ii_scaled : ~ii_scaled;
  wire signed [24:0] iq_term = filter ? iq_scaled : ~iq_scaled;
  wire signed [24:0] qi_term = ~qi_scaled;

  wire signed [24:0] round_re = update ? 25'sd63 : 25'sd64;
  wire signed [24:0] round_im = update ? 25'sd64 : 25'sd65;

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [24:0] sum_re = c_re_term + ii_term + qq_scaled + round_re;
  wire signed [24:0] sum_im = c_im_term + iq_term + qi_term + round_im;
  /* verilator lint_on UNUSEDSIGNAL */

  wire signed [17:0] shifted_re = sum_re[24:7];
  wire signed [17:0] shifted_im = sum_im[24:7];

  // RESULTS
  wire [9:0]  update_re = clip10(shifted_re);
  wire [9:0]  update_im = clip10(shifted_im);
  wire [16:0] result_re = filter ? shifted_re[16:0] : {{7{update_re[9]}}, update_re};
  wire [16:0] result_im = filter ? shifted_im[16:0] : {{7{update_im[9]}}, update_im};

  reg [33:0] result_q;

  always @(posedge result_clk) begin
    result_q <= {result_im, result_re};
  end

  assign result = result_q;

  wire [23:0] cancelled = {clip12(shifted_im), clip12(shifted_re)};

  generate
    for (index = 0; index < 3; index = index + 1) begin : residual_g
      reg [23:0] residual_q;

      always @(posedge residual_clk[index]) begin
        residual_q <= cancelled;
      end

      assign residual[24*index +: 24] = residual_q;
    end
  endgenerate

endmodule
