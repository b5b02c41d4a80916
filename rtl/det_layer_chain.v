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

  function [11:0] clip12;
    input signed [23:0] value;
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
    input signed [23:0] value;
    begin
      if (value > 511)
        clip10 = 10'h1ff;
      else if (value < -512)
        clip10 = 10'h200;
      else
        clip10 = value[9:0];
    end
  endfunction

  function [7:0] clip8;
    input signed [15:0] value;
    begin
      if (value > 127)
        clip8 = 8'h7f;
      else if (value < -128)
        clip8 = 8'h80;
      else
        clip8 = value[7:0];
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
  // layers selects its operands by phase alone. The first beat realigns it.
  reg [9:0] phase;

  always @(posedge clk) begin
    if (!rst_n)
      phase <= 10'd1;
    else if (first_beat)
      phase <= 10'd4;
    else
      phase <= {phase[8:0], phase[9]};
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

  // Gram power gI^2 + gQ^2 of layers 3 and 4
  wire signed [6:0]  g3_re = e4_g3[6:0];
  wire signed [6:0]  g3_im = e4_g3[13:7];
  wire signed [6:0]  g4_re = e4_g4[6:0];
  wire signed [6:0]  g4_im = e4_g4[13:7];
  wire        [13:0] power3 = g3_re * g3_re + g3_im * g3_im;
  wire        [13:0] power4 = g4_re * g4_re + g4_im * g4_im;

  wire [261:0] e14_q;

  det_stage_reg #(.WIDTH(262)) u_e14 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[14]),
    .d       ({e4_gamma4, power4, e4_g4, e4_gamma3, power3, e4_g3, e4_w0}),
    .q       (e14_q)
  );

  wire [63:0] e14_w0_2 = e14_q[63:0];
  wire [63:0] e14_w0_3 = e14_q[127:64];
  wire [13:0] e14_g3 = e14_q[205:192];
  wire [13:0] e14_power3 = e14_q[219:206];
  wire [6:0]  e14_gamma3 = e14_q[226:220];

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
    .d       ({e14_q[261:227], e14_q[191:64]}),
    .q       (e24_q)
  );

  wire [63:0] e24_w0_3 = e24_q[63:0];
  wire [63:0] e24_w0_4 = e24_q[127:64];
  wire [13:0] e24_g4 = e24_q[141:128];
  wire [13:0] e24_power4 = e24_q[155:142];
  wire [6:0]  e24_gamma4 = e24_q[162:156];

  // LAYER UNIT REGISTERS
  // Each unit below serves layers 2, 3 and 4 in three different phases.
  wire [44:0]  gain_q;                 // {cq, cu, v (gI^2 + gQ^2)}
  wire [7:0]   mu_q;
  wire [23:0]  den_q;                  // {den2, den1}
  wire [55:0]  layer2_q;               // {pm (256 - mu), pv, 256 - mu}
  wire [55:0]  layer3_q;
  wire [55:0]  layer4_q;
  wire [23:0]  z_q;
  wire [125:0] scaled_q;
  wire [299:0] product_q;
  wire [65:0]  post_q;                 // {pv', pm', s, x}
  wire [144:0] weight_q;
  wire [79:0]  result_q;
  wire [15:0]  metric_hold2;
  wire [15:0]  metric_hold3;

  wire [11:0] post_var = post_q[65:54];
  wire [19:0] post_mean = post_q[53:34];

  // GAIN, FIRST STAGE (OFFSETS 3, 15, 27)
  // Layer 2 enters with v = 0, so its coupling and gain correction vanish.
  wire [11:0] gain_var = {12{phase[5] | phase[7]}} & post_var;
  wire [13:0] gain_g = ({14{phase[5]}} & e14_g3) | ({14{phase[7]}} & e24_g4);
  wire [13:0] gain_power = ({14{phase[5]}} & e14_power3) | ({14{phase[7]}} & e24_power4);

  wire        [24:0] var_power = gain_var * gain_power;
  wire signed [12:0] var_signed = {1'b0, gain_var};
  wire signed [6:0]  gain_g_re = gain_g[6:0];
  wire signed [6:0]  gain_g_im = gain_g[13:7];
  wire signed [19:0] var_g_re = var_signed * gain_g_re;
  wire signed [19:0] var_g_im = var_signed * gain_g_im;
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [19:0] var_g_round_re = var_g_re + 20'sd128;
  wire signed [19:0] var_g_round_im = var_g_im + 20'sd128;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [11:0] coupling_re = var_g_round_re[19:8];
  wire signed [11:0] coupling_im = var_g_round_im[19:8];

  det_stage_reg #(.WIDTH(45)) u_gain (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[3] | valid_at[15] | valid_at[27]),
    .d       ({clip10({{12{coupling_im[11]}}, coupling_im}), clip10({{12{coupling_re[11]}}, coupling_re}), var_power}),
    .q       (gain_q)
  );

  wire [19:0] coupling = gain_q[44:25];

  // GAIN, SECOND STAGE (OFFSETS 4, 16, 28)
  // Layer 2 takes gamma straight from the store output register.
  wire [6:0] gain_gamma = ({7{phase[4]}} & store_gamma2) | ({7{phase[6]}} & e14_gamma3) | ({7{phase[8]}} & e24_gamma4);

  /* verilator lint_off UNUSEDSIGNAL */
  wire        [24:0] power_round = gain_q[24:0] + 25'd2048;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [14:0] mu_raw = {7'd0, gain_gamma, 1'b0} - {2'd0, power_round[24:12]};
  wire        [7:0]  mu = (mu_raw < 8) ? 8'd8 : (mu_raw > 248) ? 8'd248 : mu_raw[7:0];

  det_stage_reg #(.WIDTH(8)) u_mu (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[4] | valid_at[16] | valid_at[28]),
    .d       (mu),
    .q       (mu_q)
  );

  // GAIN, THIRD STAGE (OFFSETS 5, 17, 29)
  wire [31:0] gain_prior = ({32{phase[5]}} & e2_prior2) | ({32{phase[7]}} & e12_prior3) | ({32{phase[9]}} & e22_prior4);
  wire [11:0] prior_var = gain_prior[31:20];

  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]  mu_rest = 8'd0 - mu_q;
  wire [15:0] mu_product = mu_q * mu_rest;
  wire [15:0] mu_round = mu_product + 16'd8;
  wire [11:0] den1_raw = mu_round[15:4];
  wire [11:0] den1 = (den1_raw < 128) ? 12'd128 : den1_raw;
  wire [19:0] var_mu = prior_var * mu_q;
  wire [19:0] var_mu_round = var_mu + 20'd8;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] den2_raw = {5'd0, mu_rest, 4'd0} + {1'b0, var_mu_round[19:4]};
  wire [11:0] den2 = (den2_raw < 128) ? 12'd128 : (den2_raw > 4095) ? 12'd4095 : den2_raw[11:0];

  wire signed [9:0]  prior_mean_re = gain_prior[9:0];
  wire signed [9:0]  prior_mean_im = gain_prior[19:10];
  wire signed [8:0]  rest_signed = {1'b0, mu_rest};
  wire signed [17:0] mean_rest_re = prior_mean_re * rest_signed;
  wire signed [17:0] mean_rest_im = prior_mean_im * rest_signed;
  wire        [55:0] layer_d = {mean_rest_im, mean_rest_re, prior_var, mu_rest};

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
  // cancel slot (phase 1) stays empty.
  wire [34*LANES-1:0] lane_result;
  wire [72*LANES-1:0] lane_residual;

  wire slot_update = phase[4] | phase[6] | phase[9];
  wire slot_filter = phase[8] | phase[0] | phase[2];
  wire [1:0] lane_mode = {slot_filter, slot_update};

  wire lane_load = valid_at[3] | valid_at[4] | valid_at[8] | valid_at[15] | valid_at[16] | valid_at[20] | valid_at[27] | valid_at[29] | valid_at[32];
  wire lane_product = valid_at[4] | valid_at[5] | valid_at[9] | valid_at[16] | valid_at[17] | valid_at[21] | valid_at[28] | valid_at[30] | valid_at[33];
  wire lane_result_en = valid_at[6] | valid_at[10] | valid_at[18] | valid_at[22] | valid_at[31] | valid_at[34];
  wire [2:0] lane_residual_en = {valid_at[29], valid_at[17], valid_at[5]};

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_g
      wire [71:0] own_residual = lane_residual[72*lane +: 72];
      wire [19:0] weight = {lane_result[34*lane+17 +: 10], lane_result[34*lane +: 10]};
      wire [23:0] residual1 = own_residual[23:0];
      wire [23:0] residual2 = own_residual[47:24];
      wire [23:0] residual3 = own_residual[71:48];

      wire [19:0] operand_a = ({20{phase[3]}} & e1_h1[20*lane +: 20])
                            | ({20{slot_update}} & coupling)
                            | ({20{slot_filter}} & weight)
                            | ({20{phase[5]}} & e11_h2[20*lane +: 20])
                            | ({20{phase[7]}} & e22_h3[20*lane +: 20]);

      wire [23:0] operand_b = ({24{phase[3]}} & widen_10(e1_cand))
                            | ({24{phase[8]}} & residual1)
                            | ({24{phase[5] | phase[7]}} & widen_10(post_mean))
                            | ({24{phase[6]}} & widen_8(e14_w0_2[16*lane +: 16]))
                            | ({24{phase[0]}} & residual2)
                            | ({24{phase[9]}} & widen_8(e24_w0_3[16*lane +: 16]))
                            | ({24{phase[2]}} & residual3);

      wire [23:0] operand_c = ({24{phase[3]}} & e1_y[24*lane +: 24])
                            | ({24{phase[4]}} & widen_8(store_w0_2[16*lane +: 16]))
                            | ({24{phase[5]}} & residual1)
                            | ({24{phase[6]}} & widen_8(e14_w0_3[16*lane +: 16]))
                            | ({24{phase[7]}} & residual2)
                            | ({24{phase[9]}} & widen_8(e24_w0_4[16*lane +: 16]));

      det_cmac_lane u_lane (
        .clk         (clk),
        .scan_en     (scan_en),
        .load_en     (lane_load),
        .product_en  (lane_product),
        .result_en   (lane_result_en),
        .residual_en (lane_residual_en),
        .mode        (lane_mode),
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

  // FILTER SCALING (OFFSETS 12, 24, 36)
  wire [55:0] layer_sel = ({56{phase[2]}} & layer2_q) | ({56{phase[4]}} & layer3_q) | ({56{phase[6]}} & layer4_q);
  wire        [7:0]  sel_rest = layer_sel[7:0];
  wire        [11:0] sel_var = layer_sel[19:8];
  wire signed [24:0] sel_mean_re = {{7{layer_sel[37]}}, layer_sel[37:20]};
  wire signed [24:0] sel_mean_im = {{7{layer_sel[55]}}, layer_sel[55:38]};

  wire signed [11:0] z_re = z_q[11:0];
  wire signed [11:0] z_im = z_q[23:12];
  wire signed [8:0]  sel_rest_signed = {1'b0, sel_rest};
  wire signed [12:0] sel_var_signed = {1'b0, sel_var};
  wire signed [19:0] z_rest_re = z_re * sel_rest_signed;
  wire signed [19:0] z_rest_im = z_im * sel_rest_signed;
  wire signed [24:0] numerator_re = z_re * sel_var_signed + sel_mean_re;
  wire signed [24:0] numerator_im = z_im * sel_var_signed + sel_mean_im;
  wire        [7:0]  sel_mu = 8'd0 - sel_rest;
  wire        [15:0] mu_square = sel_mu * sel_mu;
  wire        [19:0] var_rest = sel_var * sel_rest;

  det_stage_reg #(.WIDTH(126)) u_scaled (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[12] | valid_at[24] | valid_at[36]),
    .d       ({var_rest, mu_square, numerator_im, numerator_re, z_rest_im, z_rest_re}),
    .q       (scaled_q)
  );

  // NORMALIZATION AND POSTERIOR PRODUCTS (OFFSETS 13, 25, 37)
  // q1 and q2 are split in two 7-bit halves so that each product fits one stage. x is rounded
  // once, after the halves are added.
  wire signed [19:0] held_z_rest_re = scaled_q[19:0];
  wire signed [19:0] held_z_rest_im = scaled_q[39:20];
  wire signed [24:0] held_numerator_re = scaled_q[64:40];
  wire signed [24:0] held_numerator_im = scaled_q[89:65];
  wire        [15:0] held_mu_square = scaled_q[105:90];
  wire        [19:0] held_var_rest = scaled_q[125:106];

  wire signed [7:0]  recip1_high = {1'b0, recip1[13:7]};
  wire signed [7:0]  recip1_low = {1'b0, recip1[6:0]};
  wire signed [7:0]  recip2_high = {1'b0, recip2[13:7]};
  wire signed [7:0]  recip2_low = {1'b0, recip2[6:0]};

  wire signed [26:0] estimate_high_re = held_z_rest_re * recip1_high;
  wire signed [26:0] estimate_low_re = held_z_rest_re * recip1_low;
  wire signed [26:0] estimate_high_im = held_z_rest_im * recip1_high;
  wire signed [26:0] estimate_low_im = held_z_rest_im * recip1_low;

  /* verilator lint_off UNUSEDSIGNAL */
  wire        [29:0] scale_product = held_mu_square * recip1 + 30'd524288;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [31:0] mean_high_re = held_numerator_re * recip2_high;
  wire signed [31:0] mean_low_re = held_numerator_re * recip2_low;
  wire signed [31:0] mean_high_im = held_numerator_im * recip2_high;
  wire signed [31:0] mean_low_im = held_numerator_im * recip2_low;
  wire        [26:0] var_high = held_var_rest * recip2[13:7];
  wire        [26:0] var_low = held_var_rest * recip2[6:0];

  det_stage_reg #(.WIDTH(300)) u_product (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[13] | valid_at[25] | valid_at[37]),
    .d       ({var_low, var_high, mean_low_im, mean_high_im, mean_low_re, mean_high_re, scale_product[29:20], estimate_low_im, estimate_high_im, estimate_low_re, estimate_high_re}),
    .q       (product_q)
  );

  // NORMALIZATION AND POSTERIOR (OFFSETS 14, 26, 38)
  wire signed [26:0] held_estimate_high_re = product_q[26:0];
  wire signed [26:0] held_estimate_low_re = product_q[53:27];
  wire signed [26:0] held_estimate_high_im = product_q[80:54];
  wire signed [26:0] held_estimate_low_im = product_q[107:81];
  wire signed [31:0] held_high_re = product_q[149:118];
  wire signed [31:0] held_low_re = product_q[181:150];
  wire signed [31:0] held_high_im = product_q[213:182];
  wire signed [31:0] held_low_im = product_q[245:214];
  wire        [26:0] held_var_high = product_q[272:246];
  wire        [26:0] held_var_low = product_q[299:273];

  // s is at most 481 for mu in 8 to 248, so the clamp at 1023 never acts.
  wire [9:0] scale = product_q[117:108];

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [34:0] estimate_sum_re = {held_estimate_high_re[26], held_estimate_high_re, 7'd0} + {{8{held_estimate_low_re[26]}}, held_estimate_low_re} + 35'sd32768;
  wire signed [34:0] estimate_sum_im = {held_estimate_high_im[26], held_estimate_high_im, 7'd0} + {{8{held_estimate_low_im[26]}}, held_estimate_low_im} + 35'sd32768;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [18:0] estimate_shift_re = estimate_sum_re[34:16];
  wire signed [18:0] estimate_shift_im = estimate_sum_im[34:16];

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [39:0] mean_sum_re = {held_high_re[31], held_high_re, 7'd0} + {{8{held_low_re[31]}}, held_low_re} + 40'sd32768;
  wire signed [39:0] mean_sum_im = {held_high_im[31], held_high_im, 7'd0} + {{8{held_low_im[31]}}, held_low_im} + 40'sd32768;
  wire        [34:0] var_sum = {1'b0, held_var_high, 7'd0} + {8'd0, held_var_low} + 35'd32768;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [23:0] mean_shift_re = mean_sum_re[39:16];
  wire signed [23:0] mean_shift_im = mean_sum_im[39:16];
  wire        [18:0] var_shift = var_sum[34:16];
  wire        [11:0] var_post = (var_shift > 4095) ? 12'd4095 : var_shift[11:0];

  det_stage_reg #(.WIDTH(66)) u_post (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[14] | valid_at[26] | valid_at[38]),
    .d       ({var_post, clip10(mean_shift_im), clip10(mean_shift_re), scale, clip12({{5{estimate_shift_im[18]}}, estimate_shift_im}), clip12({{5{estimate_shift_re[18]}}, estimate_shift_re})}),
    .q       (post_q)
  );

  // DEMAPPING (OFFSETS 15 TO 17, 27 TO 29, 39 TO 41)
  wire [175:0] metric_diff;
  wire [23:0]  metric_min;
  wire [9:0]   demap_scale;

  det_demap u_demap (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (valid_at[15] | valid_at[27] | valid_at[39]),
    .mod         (cfg_mod),
    .estimate    (post_q[23:0]),
    .scale       (post_q[33:24]),
    .metric_diff (metric_diff),
    .metric_min  (metric_min),
    .scale_out   (demap_scale)
  );

  // METRIC SCALING (OFFSETS 18, 30, 42)
  wire signed [10:0]  demap_scale_signed = {1'b0, demap_scale};
  wire        [127:0] lambda_wide;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : lambda_g
      wire signed [21:0] diff = metric_diff[22*bit_index +: 22];
      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [32:0] diff_scaled = demap_scale_signed * diff + 33'sd65536;
      /* verilator lint_on UNUSEDSIGNAL */

      assign lambda_wide[16*bit_index +: 16] = diff_scaled[32:17];
    end
  endgenerate

  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0] step_product = demap_scale * metric_min + 34'd65536;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] metric_step = step_product[33:17];

  det_stage_reg #(.WIDTH(145)) u_weight (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_at[18] | valid_at[30] | valid_at[42]),
    .d       ({metric_step, lambda_wide}),
    .q       (weight_q)
  );

  // RESULT (OFFSETS 19, 31, 43)
  // Absent layers give lambda 0 and leave the path metric as it was. Bits beyond 2m give 0.
  wire layer_present = (phase[9] & (cfg_layers != 2'd0)) | (phase[1] & cfg_layers[1]) | (phase[3] & (cfg_layers == 2'd3));

  wire [15:0] metric_before = ({16{phase[9]}} & e11_metric) | ({16{phase[1]}} & metric_hold2) | ({16{phase[3]}} & metric_hold3);
  wire [17:0] metric_sum = {2'd0, metric_before} + {1'b0, weight_q[144:128]};
  wire [15:0] metric_after = !layer_present ? metric_before : (metric_sum > 65535) ? 16'hffff : metric_sum[15:0];

  wire [3:0]  pair_present = {cfg_mod == 2'd3, cfg_mod[1], cfg_mod != 2'd0, 1'b1};
  wire [63:0] lambda;

  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : clip_g
      wire keep = layer_present & pair_present[bit_index / 2];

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

