// Modulo-scheduled candidate cancellation and layer 2 to 4 chain of one branch.
module det_layer_chain #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         first_beat,      // first beat in the pin register, offset 1
  input  wire [255:0] beat_data,       // beat 0 at offset 1, beat 1 at offset 2
  input  wire [19:0]  cand_sym,
  input  wire [15:0]  cand_metric,
  input  wire [1:0]   cfg_layers,
  input  wire [1:0]   cfg_mod,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] store_word,      // offset 4, g_2 and bit 255 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          res_valid,
  output wire [95:0]  res_data
);

  // The schedule below is written for one lane per antenna.
  generate
    if (LANES != 4) begin : lane_count_check
      det_lane_count_not_supported u_check ();
    end
  endgenerate

  function [23:0] widen_10;            // two 10-bit parts to two 12-bit parts
    input [19:0] value;
    begin
      widen_10 = {{2{value[19]}}, value[19:10], {2{value[9]}}, value[9:0]};
    end
  endfunction

  function [23:0] widen_8;             // two 8-bit parts to two 12-bit parts
    input [15:0] value;
    begin
      widen_8 = {{4{value[15]}}, value[15:8], {4{value[7]}}, value[7:0]};
    end
  endfunction

  // The clips test the sign extension rather than compare, which keeps them two gates deep.
  function [11:0] clip12;
    input [23:0] value;
    begin
      if (value[23:11] == {13{value[23]}})
        clip12 = value[11:0];
      else
        clip12 = {value[23], {11{~value[23]}}};
    end
  endfunction

  function [9:0] clip10;
    input [23:0] value;
    begin
      if (value[23:9] == {15{value[23]}})
        clip10 = value[9:0];
      else
        clip10 = {value[23], {9{~value[23]}}};
    end
  endfunction

  function [7:0] clip8;
    input [15:0] value;
    begin
      if (value[15:7] == {9{value[15]}})
        clip8 = value[7:0];
      else
        clip8 = {value[15], {7{~value[15]}}};
    end
  endfunction

  // Products are written as sums of shifted partial products, one row for each bit of an
  // unsigned multiplier of up to 14 bits. Synthesis then builds one carry-save tree per product,
  // with the rounding constant or the added term as one more row, and a single carry-propagate
  // adder. A Booth multiplier followed by a separate adder is 150 to 200 ps slower at SS.
  function signed [39:0] product_rows;
    input signed [39:0] multiplicand;
    input        [13:0] multiplier;
    input signed [39:0] addend;
    integer row;
    begin
      product_rows = addend;
      for (row = 0; row < 14; row = row + 1)
        product_rows = product_rows + ({40{multiplier[row]}} & (multiplicand <<< row));
    end
  endfunction

  // OFFSET VALIDS
  // valid_at[t] is high while an element is t cycles past its first beat at the pin.
  reg  [43:2] valid_q;
  wire [43:1] valid_at = {valid_q, first_beat};

  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 42'd0;
    else
      valid_q <= valid_at[42:1];
  end

  // PHASE
  // One-hot offset modulo 10. Elements enter 10 cycles apart, so every unit that serves several
  // layers selects its operands by phase alone. The first beat realigns it. Each select is decoded
  // from the next phase into a register of its own, so every select comes straight from a flop.
  // The select registers have no reset. They disagree with the phase only in the first cycle after
  // reset, when no element is in flight.
  /* verilator lint_off UNUSEDSIGNAL */
  function [8:0] unit_selects;         // {result, scale, prior} for layers {4, 3, 2}
    input [9:0] at;
    begin
      unit_selects = {at[2], at[0], at[8], at[5], at[3], at[1], at[8], at[6], at[4]};
    end
  endfunction

  function [19:0] lane_selects;        // {mode, c, b, a}, one bit per operand source
    input [9:0] at;
    begin
      lane_selects = {at[8] | at[0] | at[2], at[4] | at[6] | at[9],
                      at[9], at[7], at[6], at[5], at[4], at[3],
                      at[2], at[9], at[0], at[6], at[5] | at[7], at[8], at[3],
                      at[7], at[5], at[8] | at[0] | at[2], at[6] | at[9], at[3]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  reg  [9:0] phase;
  wire [9:0] phase_next = first_beat ? 10'd4 : {phase[8:0], phase[9]};

  reg       gain_select_q;             // layer 4 operands, offset 26
  reg       mu_select_q;               // layer 2, offset 4
  reg [2:0] prior_select_q;            // offsets 4, 16, 28
  reg [2:0] scale_select_q;            // offsets 11, 23, 35
  reg [2:0] result_select_q;           // offsets 18, 30, 42

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 10'd1;
    else
      phase <= phase_next;
  end

  always @(posedge clk) begin
    gain_select_q <= phase_next[6];
    mu_select_q <= phase_next[4];
    {result_select_q, scale_select_q, prior_select_q} <= unit_selects(phase_next);
  end

  // BEAT 0, OFFSET 1
  wire [291:0] e1_q;

  det_stage_reg #(.WIDTH(292)) u_e1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[1]),
    .d       ({cand_metric, beat_data[255:176], cand_sym, beat_data[175:0]}),
    .q       (e1_q)
  );

  wire [95:0] e1_y = e1_q[95:0];
  wire [79:0] e1_h1 = e1_q[175:96];
  wire [19:0] e1_cand = e1_q[195:176];
  wire [79:0] e1_h2 = e1_q[275:196];
  wire [15:0] e1_metric = e1_q[291:276];

  // BEAT 1, OFFSET 2
  // The layer-4 channel column is not kept, because the residual after layer 4 is never used.
  wire [175:0] e2_q;

  det_stage_reg #(.WIDTH(176)) u_e2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[2]),
    .d       ({beat_data[255:160], beat_data[79:0]}),
    .q       (e2_q)
  );

  wire [79:0] e2_h3 = e2_q[79:0];
  wire [31:0] e2_prior2 = e2_q[111:80];

  // STORE WORD, OFFSET 4
  // Layer 2 needs no Gram coupling (v = 0), so g_2 is not kept.
  wire [63:0] store_w0_2 = store_word[63:0];
  wire [6:0]  store_gamma2 = store_word[240:234];

  wire [233:0] e4_q;

  det_stage_reg #(.WIDTH(234)) u_e4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[4]),
    .d       ({store_word[254:241], store_word[233:206], store_word[191:0]}),
    .q       (e4_q)
  );

  wire [191:0] e4_w0 = e4_q[191:0];
  wire [13:0]  e4_g3 = e4_q[205:192];
  wire [13:0]  e4_g4 = e4_q[219:206];
  wire [6:0]   e4_gamma3 = e4_q[226:220];
  wire [6:0]   e4_gamma4 = e4_q[233:227];

  // GRAM SQUARES, OFFSET 5
  wire signed [6:0] g3_re = e4_g3[6:0];
  wire signed [6:0] g3_im = e4_g3[13:7];
  wire signed [6:0] g4_re = e4_g4[6:0];
  wire signed [6:0] g4_im = e4_g4[13:7];

  wire [12:0] g3_re_square = g3_re * g3_re;
  wire [12:0] g3_im_square = g3_im * g3_im;
  wire [12:0] g4_re_square = g4_re * g4_re;
  wire [12:0] g4_im_square = g4_im * g4_im;

  wire [51:0] square_q;

  det_stage_reg #(.WIDTH(52)) u_square (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[5]),
    .d       ({g4_im_square, g4_re_square, g3_im_square, g3_re_square}),
    .q       (square_q)
  );

  wire [13:0] power3 = {1'b0, square_q[12:0]} + {1'b0, square_q[25:13]};
  wire [13:0] power4 = {1'b0, square_q[38:26]} + {1'b0, square_q[51:39]};

  // ELEMENT COPIES
  wire [95:0] e11_q;

  det_stage_reg #(.WIDTH(96)) u_e11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[11]),
    .d       ({e1_metric, e1_h2}),
    .q       (e11_q)
  );

  wire [79:0] e11_h2 = e11_q[79:0];
  wire [15:0] e11_metric = e11_q[95:80];

  wire [143:0] e12_q;

  det_stage_reg #(.WIDTH(144)) u_e12 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[12]),
    .d       ({e2_q[175:112], e2_h3}),
    .q       (e12_q)
  );

  wire [31:0] e12_prior3 = e12_q[111:80];

  // Layer 3 takes its gain operands straight from the store register at offset 14.
  wire [226:0] e14_q;

  det_stage_reg #(.WIDTH(227)) u_e14 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[14]),
    .d       ({e4_gamma4, power4, e4_g4, e4_w0}),
    .q       (e14_q)
  );

  wire [63:0] e14_w0_2 = e14_q[63:0];
  wire [63:0] e14_w0_3 = e14_q[127:64];

  wire [111:0] e22_q;

  det_stage_reg #(.WIDTH(112)) u_e22 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[22]),
    .d       ({e12_q[143:112], e12_q[79:0]}),
    .q       (e22_q)
  );

  wire [79:0] e22_h3 = e22_q[79:0];
  wire [31:0] e22_prior4 = e22_q[111:80];

  wire [162:0] e24_q;

  det_stage_reg #(.WIDTH(163)) u_e24 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[24]),
    .d       ({e14_q[226:192], e14_q[191:64]}),
    .q       (e24_q)
  );

  wire [63:0] e24_w0_3 = e24_q[63:0];
  wire [63:0] e24_w0_4 = e24_q[127:64];
  wire [34:0] e24_gain = e24_q[162:128];   // {gamma_4, gI^2 + gQ^2, g_4}

  // LAYER UNIT REGISTERS
  // Each unit below serves layers 2, 3 and 4 in three different phases.
  wire [34:0]  gain_operand_q;         // {gamma, gI^2 + gQ^2, g}
  wire [44:0]  gain_q;                 // {cq, cu, v (gI^2 + gQ^2)}
  wire [15:0]  mu_q;                   // {256 - mu, mu}
  wire [31:0]  prior_q;                // {pv, pm}
  wire [23:0]  den_q;                  // {den2, den1}
  wire [55:0]  layer2_q;               // {pm (256 - mu), pv, 256 - mu}
  wire [55:0]  layer3_q;
  wire [55:0]  layer4_q;
  wire [55:0]  scale_operand_q;
  wire [23:0]  z_q;
  wire [125:0] scaled_q;
  wire [335:0] product_q;
  wire [65:0]  post_q;                 // {pv', pm', s, x}
  wire [195:0] weight_q;
  wire [16:0]  result_operand_q;       // {layer present, path metric before the layer}
  wire [79:0]  result_q;
  wire [15:0]  metric_hold2;
  wire [15:0]  metric_hold3;

  wire [11:0] post_var = post_q[65:54];
  wire [19:0] post_mean = post_q[53:34];

  // GAIN OPERANDS (OFFSETS 14, 26)
  det_stage_reg #(.WIDTH(35)) u_gain_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[14] | valid_at[26]),
    .d       (gain_select_q ? e24_gain : {e4_gamma3, power3, e4_g3}),
    .q       (gain_operand_q)
  );

  // GAIN, FIRST STAGE (OFFSETS 3, 15, 27)
  // Layer 2 has v = 0. Its products are not masked here: gain 2 ignores them, and its update
  // slot feeds the lanes zero instead of the coupling.
  wire [13:0] gain_g = gain_operand_q[13:0];
  wire [13:0] gain_power = gain_operand_q[27:14];

  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] var_power = product_rows({26'd0, gain_power}, {2'd0, post_var}, 40'sd0);
  wire [39:0] var_g_re = product_rows({28'd0, post_var}, {7'd0, gain_g[6:0]}, 40'sd128 - ({40{gain_g[6]}} & {21'd0, post_var, 7'd0}));
  wire [39:0] var_g_im = product_rows({28'd0, post_var}, {7'd0, gain_g[13:7]}, 40'sd128 - ({40{gain_g[13]}} & {21'd0, post_var, 7'd0}));
  /* verilator lint_on UNUSEDSIGNAL */

  det_stage_reg #(.WIDTH(45)) u_gain (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[3] | valid_at[15] | valid_at[27]),
    .d       ({clip10({{12{var_g_im[19]}}, var_g_im[19:8]}), clip10({{12{var_g_re[19]}}, var_g_re[19:8]}), var_power[24:0]}),
    .q       (gain_q)
  );

  wire [19:0] coupling = gain_q[44:25];

  // GAIN, SECOND STAGE (OFFSETS 4, 16, 28)
  // 2 gamma - rsh(p, 12) is written as floor((2 gamma 4096 + 2047 - p) / 4096), one subtraction.
  // Layer 2 takes gamma straight from the store output register.
  wire [6:0] gain_gamma = gain_operand_q[34:28];

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [25:0] mu_wide = $signed({6'd0, gain_gamma, 1'b0, 12'h7ff}) - $signed({1'b0, gain_q[24:0]});
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [13:0] mu_raw = mu_wide[25:12];
  wire        [7:0]  mu_coupled = (mu_raw < 14'sd8) ? 8'd8 : (mu_raw > 14'sd248) ? 8'd248 : mu_raw[7:0];
  wire        [7:0]  mu_first = (store_gamma2 < 7'd4) ? 8'd8 : (store_gamma2 > 7'd124) ? 8'd248 : {store_gamma2, 1'b0};
  wire        [7:0]  mu = mu_select_q ? mu_first : mu_coupled;

  det_stage_reg #(.WIDTH(16)) u_mu (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[4] | valid_at[16] | valid_at[28]),
    .d       ({8'd0 - mu, mu}),
    .q       (mu_q)
  );

  // PRIOR OPERANDS (OFFSETS 4, 16, 28)
  det_stage_reg #(.WIDTH(32)) u_prior (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[4] | valid_at[16] | valid_at[28]),
    .d       (({32{prior_select_q[0]}} & e2_prior2) | ({32{prior_select_q[1]}} & e12_prior3) | ({32{prior_select_q[2]}} & e22_prior4)),
    .q       (prior_q)
  );

  // GAIN, THIRD STAGE (OFFSETS 5, 17, 29)
  // den2 = 16 (256 - mu) + rsh(pv mu, 4) is one sum, floor((pv mu + 256 (256 - mu) + 8) / 16).
  wire [7:0]  gain_mu = mu_q[7:0];
  wire [7:0]  mu_rest = mu_q[15:8];
  wire [11:0] prior_var = prior_q[31:20];

  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] den1_sum = product_rows({32'd0, mu_rest}, {6'd0, gain_mu}, 40'sd8);
  wire [39:0] den2_sum = product_rows({28'd0, prior_var}, {6'd0, gain_mu}, {24'd0, mu_rest, 8'd8});
  /* verilator lint_on UNUSEDSIGNAL */
  wire [11:0] den1_raw = den1_sum[15:4];
  wire [16:0] den2_raw = den2_sum[20:4];
  wire [11:0] den1 = (den1_raw[11:7] == 5'd0) ? 12'd128 : den1_raw;
  wire [11:0] den2 = (den2_raw[16:7] == 10'd0) ? 12'd128 : (den2_raw[16:12] != 5'd0) ? 12'd4095 : den2_raw[11:0];

  wire [9:0]  prior_mean_re = prior_q[9:0];
  wire [9:0]  prior_mean_im = prior_q[19:10];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] mean_rest_re = product_rows({{30{prior_mean_re[9]}}, prior_mean_re}, {6'd0, mu_rest}, 40'sd0);
  wire [39:0] mean_rest_im = product_rows({{30{prior_mean_im[9]}}, prior_mean_im}, {6'd0, mu_rest}, 40'sd0);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [55:0] layer_d = {mean_rest_im[17:0], mean_rest_re[17:0], prior_var, mu_rest};

  det_stage_reg #(.WIDTH(24)) u_den (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[5] | valid_at[17] | valid_at[29]),
    .d       ({den2, den1}),
    .q       (den_q)
  );

  det_stage_reg #(.WIDTH(56)) u_layer2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[5]),
    .d       (layer_d),
    .q       (layer2_q)
  );

  det_stage_reg #(.WIDTH(56)) u_layer3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[17]),
    .d       (layer_d),
    .q       (layer3_q)
  );

  det_stage_reg #(.WIDTH(56)) u_layer4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[29]),
    .d       (layer_d),
    .q       (layer4_q)
  );

  // RECIPROCALS (OFFSETS 6 TO 12, 18 TO 24, 30 TO 36)
  wire        recip_valid = valid_at[6] | valid_at[18] | valid_at[30];
  wire [13:0] recip1;
  wire [13:0] recip2;

  det_recip u_recip1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (recip_valid),
    .den      (den_q[11:0]),
    .quotient (recip1)
  );

  det_recip u_recip2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (recip_valid),
    .den      (den_q[23:12]),
    .quotient (recip2)
  );

  // MAC LANES
  // Slots: candidate cancel 3, update 4, 16, 29, filter 8, 20, 32, cancel 15, 27. The layer-4
  // cancel slot (phase 1) stays empty. The layer 2 update gets a = b = 0 and so returns w0_2.
  wire [34*LANES-1:0] lane_result;
  wire [72*LANES-1:0] lane_residual;

  wire lane_load = valid_at[3] | valid_at[4] | valid_at[8] | valid_at[15] | valid_at[16] | valid_at[20] | valid_at[27] | valid_at[29] | valid_at[32];
  wire lane_product = valid_at[4] | valid_at[5] | valid_at[9] | valid_at[16] | valid_at[17] | valid_at[21] | valid_at[28] | valid_at[30] | valid_at[33];
  wire lane_result_en = valid_at[6] | valid_at[10] | valid_at[18] | valid_at[22] | valid_at[31] | valid_at[34];
  wire [2:0] lane_residual_en = {valid_at[29], valid_at[17], valid_at[5]};

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_g

      // Each lane has its own copy of the operand selects. The attribute keeps synthesis from
      // merging the copies.
      reg [19:0] select_q;

      (* keep *)
      always @(posedge clk) begin
        select_q <= lane_selects(phase_next);
      end

      wire [4:0] a_select = select_q[4:0];
      wire [6:0] b_select = select_q[11:5];
      wire [5:0] c_select = select_q[17:12];

      wire [71:0] own_residual = lane_residual[72*lane +: 72];
      wire [19:0] weight = {lane_result[34*lane+17 +: 10], lane_result[34*lane +: 10]};
      wire [23:0] residual1 = own_residual[23:0];
      wire [23:0] residual2 = own_residual[47:24];
      wire [23:0] residual3 = own_residual[71:48];

      wire [19:0] operand_a = ({20{a_select[0]}} & e1_h1[20*lane +: 20])
                            | ({20{a_select[1]}} & coupling)
                            | ({20{a_select[2]}} & weight)
                            | ({20{a_select[3]}} & e11_h2[20*lane +: 20])
                            | ({20{a_select[4]}} & e22_h3[20*lane +: 20]);

      wire [23:0] operand_b = ({24{b_select[0]}} & widen_10(e1_cand))
                            | ({24{b_select[1]}} & residual1)
                            | ({24{b_select[2]}} & widen_10(post_mean))
                            | ({24{b_select[3]}} & widen_8(e14_w0_2[16*lane +: 16]))
                            | ({24{b_select[4]}} & residual2)
                            | ({24{b_select[5]}} & widen_8(e24_w0_3[16*lane +: 16]))
                            | ({24{b_select[6]}} & residual3);

      wire [23:0] operand_c = ({24{c_select[0]}} & e1_y[24*lane +: 24])
                            | ({24{c_select[1]}} & widen_8(store_w0_2[16*lane +: 16]))
                            | ({24{c_select[2]}} & residual1)
                            | ({24{c_select[3]}} & widen_8(e14_w0_3[16*lane +: 16]))
                            | ({24{c_select[4]}} & residual2)
                            | ({24{c_select[5]}} & widen_8(e24_w0_4[16*lane +: 16]));

      det_cmac_lane u_lane (
        .clk         (clk),
        .scan_en     (scan_en),
        .load_en     (lane_load),
        .product_en  (lane_product),
        .result_en   (lane_result_en),
        .residual_en (lane_residual_en),
        .mode        (select_q[19:18]),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .operand_c   (operand_c),
        .result      (lane_result[34*lane +: 34]),
        .residual    (lane_residual[72*lane +: 72])
      );
    end
  endgenerate

  // FILTER SUM (OFFSETS 11, 23, 35)
  integer           lane_index;
  reg signed [18:0] filter_re;
  reg signed [18:0] filter_im;
  reg signed [18:0] part_re;
  reg signed [18:0] part_im;

  always @(*) begin
    filter_re = 19'sd0;
    filter_im = 19'sd0;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      part_re = {{2{lane_result[34*lane_index+16]}}, lane_result[34*lane_index +: 17]};
      part_im = {{2{lane_result[34*lane_index+33]}}, lane_result[34*lane_index+17 +: 17]};
      filter_re = filter_re + part_re;
      filter_im = filter_im + part_im;
    end
  end

  det_stage_reg #(.WIDTH(24)) u_z (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[11] | valid_at[23] | valid_at[35]),
    .d       ({clip12({{5{filter_im[18]}}, filter_im}), clip12({{5{filter_re[18]}}, filter_re})}),
    .q       (z_q)
  );

  // SCALING OPERANDS (OFFSETS 11, 23, 35)
  det_stage_reg #(.WIDTH(56)) u_scale_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[11] | valid_at[23] | valid_at[35]),
    .d       (({56{scale_select_q[0]}} & layer2_q) | ({56{scale_select_q[1]}} & layer3_q) | ({56{scale_select_q[2]}} & layer4_q)),
    .q       (scale_operand_q)
  );

  // FILTER SCALING (OFFSETS 12, 24, 36)
  wire        [7:0]  sel_rest = scale_operand_q[7:0];
  wire        [11:0] sel_var = scale_operand_q[19:8];
  wire signed [17:0] sel_mean_re = scale_operand_q[37:20];
  wire signed [17:0] sel_mean_im = scale_operand_q[55:38];

  wire signed [11:0] z_re = z_q[11:0];
  wire signed [11:0] z_im = z_q[23:12];
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [39:0] z_rest_re = product_rows({{28{z_re[11]}}, z_re}, {6'd0, sel_rest}, 40'sd0);
  wire signed [39:0] z_rest_im = product_rows({{28{z_im[11]}}, z_im}, {6'd0, sel_rest}, 40'sd0);
  wire        [39:0] var_rest = product_rows({28'd0, sel_var}, {6'd0, sel_rest}, 40'sd0);
  wire signed [39:0] numerator_re = product_rows({{28{z_re[11]}}, z_re}, {2'd0, sel_var}, {{22{sel_mean_re[17]}}, sel_mean_re});
  wire signed [39:0] numerator_im = product_rows({{28{z_im[11]}}, z_im}, {2'd0, sel_var}, {{22{sel_mean_im[17]}}, sel_mean_im});
  /* verilator lint_on UNUSEDSIGNAL */
  wire        [7:0]  sel_mu = 8'd0 - sel_rest;
  wire        [15:0] mu_square = sel_mu * sel_mu;

  det_stage_reg #(.WIDTH(126)) u_scaled (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[12] | valid_at[24] | valid_at[36]),
    .d       ({var_rest[19:0], mu_square, numerator_im[24:0], numerator_re[24:0], z_rest_im[19:0], z_rest_re[19:0]}),
    .q       (scaled_q)
  );

  // NORMALIZATION AND POSTERIOR PRODUCTS (OFFSETS 13, 25, 37)
  // Every product with q1 or q2 takes one 7-bit half of it, and x, s, pm' and pv' are rounded
  // once, after the halves are added.
  wire signed [19:0] held_z_rest_re = scaled_q[19:0];
  wire signed [19:0] held_z_rest_im = scaled_q[39:20];
  wire signed [24:0] held_numerator_re = scaled_q[64:40];
  wire signed [24:0] held_numerator_im = scaled_q[89:65];
  wire        [15:0] held_mu_square = scaled_q[105:90];
  wire        [19:0] held_var_rest = scaled_q[125:106];

  wire [13:0] recip1_high = {7'd0, recip1[13:7]};
  wire [13:0] recip1_low = {7'd0, recip1[6:0]};
  wire [13:0] recip2_high = {7'd0, recip2[13:7]};
  wire [13:0] recip2_low = {7'd0, recip2[6:0]};

  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] estimate_high_re = product_rows({{20{held_z_rest_re[19]}}, held_z_rest_re}, recip1_high, 40'sd0);
  wire [39:0] estimate_low_re = product_rows({{20{held_z_rest_re[19]}}, held_z_rest_re}, recip1_low, 40'sd0);
  wire [39:0] estimate_high_im = product_rows({{20{held_z_rest_im[19]}}, held_z_rest_im}, recip1_high, 40'sd0);
  wire [39:0] estimate_low_im = product_rows({{20{held_z_rest_im[19]}}, held_z_rest_im}, recip1_low, 40'sd0);
  wire [39:0] scale_high = product_rows({24'd0, held_mu_square}, recip1_high, 40'sd0);
  wire [39:0] scale_low = product_rows({24'd0, held_mu_square}, recip1_low, 40'sd0);
  wire [39:0] mean_high_re = product_rows({{15{held_numerator_re[24]}}, held_numerator_re}, recip2_high, 40'sd0);
  wire [39:0] mean_low_re = product_rows({{15{held_numerator_re[24]}}, held_numerator_re}, recip2_low, 40'sd0);
  wire [39:0] mean_high_im = product_rows({{15{held_numerator_im[24]}}, held_numerator_im}, recip2_high, 40'sd0);
  wire [39:0] mean_low_im = product_rows({{15{held_numerator_im[24]}}, held_numerator_im}, recip2_low, 40'sd0);
  wire [39:0] var_high = product_rows({20'd0, held_var_rest}, recip2_high, 40'sd0);
  wire [39:0] var_low = product_rows({20'd0, held_var_rest}, recip2_low, 40'sd0);
  /* verilator lint_on UNUSEDSIGNAL */

  det_stage_reg #(.WIDTH(336)) u_product (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[13] | valid_at[25] | valid_at[37]),
    .d       ({scale_low[22:0], scale_high[22:0], var_low[26:0], var_high[26:0], mean_low_im[31:0], mean_high_im[31:0],
               mean_low_re[31:0], mean_high_re[31:0], estimate_low_im[26:0], estimate_high_im[26:0], estimate_low_re[26:0],
               estimate_high_re[26:0]}),
    .q       (product_q)
  );

  // NORMALIZATION AND POSTERIOR (OFFSETS 14, 26, 38)
  wire signed [26:0] held_estimate_high_re = product_q[26:0];
  wire signed [26:0] held_estimate_low_re = product_q[53:27];
  wire signed [26:0] held_estimate_high_im = product_q[80:54];
  wire signed [26:0] held_estimate_low_im = product_q[107:81];
  wire signed [31:0] held_high_re = product_q[139:108];
  wire signed [31:0] held_low_re = product_q[171:140];
  wire signed [31:0] held_high_im = product_q[203:172];
  wire signed [31:0] held_low_im = product_q[235:204];
  wire        [26:0] held_var_high = product_q[262:236];
  wire        [26:0] held_var_low = product_q[289:263];
  wire        [22:0] held_scale_high = product_q[312:290];
  wire        [22:0] held_scale_low = product_q[335:313];

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [34:0] estimate_sum_re = {held_estimate_high_re[26], held_estimate_high_re, 7'd0} + {{8{held_estimate_low_re[26]}}, held_estimate_low_re} + 35'sd32768;
  wire signed [34:0] estimate_sum_im = {held_estimate_high_im[26], held_estimate_high_im, 7'd0} + {{8{held_estimate_low_im[26]}}, held_estimate_low_im} + 35'sd32768;
  wire signed [39:0] mean_sum_re = {held_high_re[31], held_high_re, 7'd0} + {{8{held_low_re[31]}}, held_low_re} + 40'sd32768;
  wire signed [39:0] mean_sum_im = {held_high_im[31], held_high_im, 7'd0} + {{8{held_low_im[31]}}, held_low_im} + 40'sd32768;
  wire        [34:0] var_sum = {1'b0, held_var_high, 7'd0} + {8'd0, held_var_low} + 35'd32768;
  wire        [29:0] scale_sum = {held_scale_high, 7'd0} + {7'd0, held_scale_low} + 30'd524288;
  /* verilator lint_on UNUSEDSIGNAL */

  // s is at most 481 for mu in 8 to 248, so the clamp at 1023 never acts and bit 9 is always 0.
  wire [9:0]  scale = scale_sum[29:20];
  wire [11:0] var_post = (var_sum[34:28] != 7'd0) ? 12'd4095 : var_sum[27:16];

  det_stage_reg #(.WIDTH(66)) u_post (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[14] | valid_at[26] | valid_at[38]),
    .d       ({var_post, clip10(mean_sum_im[39:16]), clip10(mean_sum_re[39:16]), scale,
               clip12({{5{estimate_sum_im[34]}}, estimate_sum_im[34:16]}), clip12({{5{estimate_sum_re[34]}}, estimate_sum_re[34:16]})}),
    .q       (post_q)
  );

  // DEMAPPING (OFFSETS 15 TO 17, 27 TO 29, 39 TO 41)
  wire [175:0] metric_diff;
  wire [47:0]  distance_square;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [49:0]  demap_scale;            // five copies of s, bit 9 of each always 0
  /* verilator lint_on UNUSEDSIGNAL */

  det_demap u_demap (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (valid_at[15] | valid_at[27] | valid_at[39]),
    .mod         (cfg_mod),
    .estimate    (post_q[23:0]),
    .scale       (post_q[33:24]),
    .metric_diff (metric_diff),
    .square      (distance_square),
    .scale_out   (demap_scale)
  );

  // METRIC SCALING (OFFSETS 18, 30, 42)
  // The rounding constant of every term enters its product, so the result stage only clips
  // the lambdas and adds the path metric.
  wire [127:0] lambda_wide;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : lambda_g
      wire [21:0] diff = metric_diff[22*bit_index +: 22];
      /* verilator lint_off UNUSEDSIGNAL */
      wire [39:0] diff_scaled = product_rows({{18{diff[21]}}, diff}, {5'd0, demap_scale[10*(bit_index/2) +: 9]}, 40'sd65536);
      /* verilator lint_on UNUSEDSIGNAL */

      assign lambda_wide[16*bit_index +: 16] = diff_scaled[32:17];
    end
  endgenerate

  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] step_re = product_rows({16'd0, distance_square[23:0]}, {5'd0, demap_scale[48:40]}, 40'sd65536);
  wire [39:0] step_im = product_rows({16'd0, distance_square[47:24]}, {5'd0, demap_scale[48:40]}, 40'sd0);
  /* verilator lint_on UNUSEDSIGNAL */

  det_stage_reg #(.WIDTH(196)) u_weight (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[18] | valid_at[30] | valid_at[42]),
    .d       ({step_im[33:0], step_re[33:0], lambda_wide}),
    .q       (weight_q)
  );

  // RESULT OPERANDS (OFFSETS 18, 30, 42)
  wire [15:0] metric_before = ({16{result_select_q[0]}} & e11_metric) | ({16{result_select_q[1]}} & metric_hold2) | ({16{result_select_q[2]}} & metric_hold3);
  wire        layer_present = (result_select_q[0] & (cfg_layers != 2'd0)) | (result_select_q[1] & cfg_layers[1]) | (result_select_q[2] & (cfg_layers == 2'd3));

  det_stage_reg #(.WIDTH(17)) u_result_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[18] | valid_at[30] | valid_at[42]),
    .d       ({layer_present, metric_before}),
    .q       (result_operand_q)
  );

  // RESULT (OFFSETS 19, 31, 43)
  // Absent layers give lambda 0 and leave the path metric as it was. Bits beyond 2m give 0.
  wire        held_present = result_operand_q[16];
  wire [15:0] held_metric = result_operand_q[15:0];

  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] metric_sum = {3'd0, held_metric, 17'd0} + {2'd0, weight_q[161:128]} + {2'd0, weight_q[195:162]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] metric_after = !held_present ? held_metric : (metric_sum[35:33] != 3'd0) ? 16'hffff : metric_sum[32:17];

  wire [3:0]  pair_present = {cfg_mod == 2'd3, cfg_mod[1], cfg_mod != 2'd0, 1'b1};
  wire [63:0] lambda;

  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : clip_g
      wire keep = held_present & pair_present[bit_index / 2];

      assign lambda[8*bit_index +: 8] = keep ? clip8(weight_q[16*bit_index +: 16]) : 8'd0;
    end
  endgenerate

  wire result_load = valid_at[19] | valid_at[31] | valid_at[43];

  det_stage_reg #(.WIDTH(80)) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (result_load),
    .d       ({metric_after, lambda}),
    .q       (result_q)
  );

  always @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= result_load;
  end

  assign res_data = {16'd0, result_q};

  // PATH METRIC HOLD
  // The path metric after layers 2 and 3 is read back from the result register in the cycle
  // before the next beat overwrites it, two cycles after its own beat.
  det_stage_reg #(.WIDTH(16)) u_metric_hold2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[21]),
    .d       (result_q[79:64]),
    .q       (metric_hold2)
  );

  det_stage_reg #(.WIDTH(16)) u_metric_hold3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[33]),
    .d       (result_q[79:64]),
    .q       (metric_hold3)
  );

endmodule
