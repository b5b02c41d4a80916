// List stage with soft cancellation, the layer-1 filter, the four nearest points and the element bus source.
module det_list (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [1:0]   cfg_layers,
  input  wire [1:0]   cfg_mod,
  input  wire         cfg_prior_enable,

  // ACCEPTED ELEMENT, CYCLE 1
  input  wire         accept,
  input  wire [95:0]  sample,
  input  wire         sample_sos,
  input  wire [7:0]   bundle_address,

  // READ DATA REGISTERS, CYCLE 4
  input  wire [383:0] bundle_word,
  input  wire [95:0]  prior_word,

  // ELEMENT BUS, STAGE 1
  output reg          bus_valid,
  output reg          bus_first,
  output reg  [7:0]   bus_address,
  output reg  [255:0] bus_data,
  output reg  [79:0]  cand_symbol,      // rank r at 20r+19:20r, I low
  output reg  [63:0]  cand_metric,      // rank r at 16r+15:16r

  // MERGE SIDE INFORMATION, WITH BEAT 0
  output reg  [31:0]  cand_level,       // rank r: I level 8r+3:8r, Q level 8r+7:8r+4
  output reg          cand_sos,

  output wire         first_in2,        // a first beat reaches bus stage 2 in two cycles
  output wire         first_in3         // a first beat reaches bus stage 2 in three cycles
);

  // CONSTELLATION
  // G (2k - (2^m - 1)) from shifts and adds of the odd level number.
  function [10:0] level_value;
    input [1:0] mod;
    input [3:0] index;
    reg   [10:0] p;
    begin
      case (mod)
        2'd0:    p = {6'd0, index, 1'b0} - 11'd1;
        2'd1:    p = {6'd0, index, 1'b0} - 11'd3;
        2'd2:    p = {6'd0, index, 1'b0} - 11'd7;
        default: p = {6'd0, index, 1'b0} - 11'd15;
      endcase
      case (mod)
        2'd0:    level_value = {p[4:0], 6'd0} + {p[6:0], 4'd0} + {p[7:0], 3'd0} + {p[9:0], 1'b0} + p;
        2'd1:    level_value = {p[5:0], 5'd0} + {p[7:0], 3'd0};
        2'd2:    level_value = {p[6:0], 4'd0} + {p[8:0], 2'd0};
        default: level_value = {p[7:0], 3'd0} + {p[9:0], 1'b0};
      endcase
    end
  endfunction

  function [3:0] count_passed;
    input [15:1] passed;
    integer      i;
    begin
      count_passed = 4'd0;
      for (i = 1; i < 16; i = i + 1) begin
        if (passed[i])
          count_passed = i[3:0];
      end
    end
  endfunction

  function [11:0] sat12;
    input signed [17:0] value;
    begin
      if (value > 18'sd2047)
        sat12 = 12'h7ff;
      else if (value < -18'sd2048)
        sat12 = 12'h800;
      else
        sat12 = value[11:0];
    end
  endfunction

  // ELEMENT VALID
  reg [15:2] valid_q;

  always @(posedge clk) begin
    if (rst)
      valid_q <= 14'd0;
    else
      valid_q <= {valid_q[14:2], accept};
  end

  assign first_in3 = valid_q[13];
  assign first_in2 = valid_q[14];

  // CLOCK GATES
  wire park_clk;
  wire park4_clk;
  wire bank_clk;
  wire sum_clk;
  wire residual_clk;
  wire estimate_clk;
  wire nearest_clk;
  wire square_clk;
  wire order_clk;
  wire list_clk;
  wire metric_clk;
  wire beat_clk;

  det_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  det_clock_gate u_park4_gate (
    .clk         (clk),
    .enable      (valid_q[4]),
    .test_enable (scan_en),
    .gated_clk   (park4_clk)
  );

  det_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (valid_q[4] | valid_q[5] | valid_q[6] | valid_q[8] | valid_q[11] | valid_q[13]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  det_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_q[5] | valid_q[6]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  det_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (valid_q[7]),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  det_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (valid_q[9]),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  det_clock_gate u_nearest_gate (
    .clk         (clk),
    .enable      (valid_q[10]),
    .test_enable (scan_en),
    .gated_clk   (nearest_clk)
  );

  det_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (valid_q[11]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  det_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (valid_q[12]),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  det_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (valid_q[13]),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  det_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (valid_q[14]),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  det_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (valid_q[14] | valid_q[15]),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // PARKED ELEMENT
  // The copy made in cycle 4 lasts until the next element's cycle 4, which is
  // no earlier than this element's cycle 14.
  reg [95:0]  entry_sample;
  reg         entry_sos;
  reg [7:0]   entry_address;
  reg [95:0]  park_sample;
  reg         park_sos;
  reg [7:0]   park_address;
  reg [319:0] park_channel;
  reg [55:0]  park_filter;
  reg [7:0]   park_scale;
  reg [95:0]  park_records;

  always @(posedge park_clk) begin
    entry_sample  <= sample;
    entry_sos     <= sample_sos;
    entry_address <= bundle_address;
  end

  wire [95:0] records;

  genvar a;
  genvar g;
  genvar l;
  generate
    for (l = 0; l < 3; l = l + 1) begin : g_record
      localparam [1:0] LAYER_INDEX = l + 1;

      wire present = cfg_layers >= LAYER_INDEX;

      assign records[32*l +: 32] = ~present ? 32'd0 :
                                   cfg_prior_enable ? prior_word[32*l +: 32] :
                                   {12'd256, 20'd0};
    end
  endgenerate

  always @(posedge park4_clk) begin
    park_sample  <= entry_sample;
    park_sos     <= entry_sos;
    park_address <= entry_address;
    park_channel <= bundle_word[319:0];
    park_filter  <= bundle_word[375:320];
    park_scale   <= bundle_word[383:376];
    park_records <= records;
  end

  // MULTIPLIER BANK
  // Sixteen 10 x 13 multipliers serve one element in cycles 4, 5 and 6
  // (cancellation, one layer a cycle), 8 (layer-1 filter), 11 (squared
  // distances, as |d| times its 6-bit halves) and 13 (a1 times the squared
  // distances, in 12-bit halves). These offsets differ modulo 10, so
  // elements on the issue grid never compete for the bank.
  // For the complex products, slot 4a+t takes I I, Q Q, I Q and Q I (t = 0 to 3).
  // For the distances, slot 6 dim + 2 (d + 1) + half.
  reg [367:0] product;      // slot n at 23n+22:23n

  wire [11:0] unused_product = {product[367:365], product[344:342], product[321:319], product[298:296]};

  reg  [95:0]  residual;
  reg  [35:0]  magnitude_i;   // |x - c| for d = -1, 0, 1 at 12(d+1)+11:12(d+1)
  reg  [35:0]  magnitude_q;
  reg  [137:0] square;        // e, I for d at 23(d+1)+22:23(d+1), Q above

  wire [19:0] mean = valid_q[4] ? records[19:0] :
                     valid_q[5] ? park_records[51:32] :
                     park_records[83:64];

  wire [71:0] magnitude = {magnitude_q, magnitude_i};

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_bank
      localparam A    = g / 4;
      localparam T    = g % 4;
      localparam PICK = (g < 12) ? g / 2 : 0;
      localparam HALF = g % 2;

      wire [19:0] h = valid_q[4] ? bundle_word[20*(4 + A) +: 20] :
                      valid_q[5] ? park_channel[20*(8 + A) +: 20] :
                      park_channel[20*(12 + A) +: 20];
      wire [13:0] w = park_filter[14*A +: 14];
      wire [23:0] r = residual[24*A +: 24];

      wire [9:0]  x_cancel = (T == 0 || T == 2) ? h[9:0] : h[19:10];
      wire [9:0]  y_cancel = (T == 0 || T == 3) ? mean[9:0] : mean[19:10];
      wire [6:0]  x_filter = (T == 0 || T == 2) ? w[6:0] : w[13:7];
      wire [11:0] y_filter = (T == 0 || T == 3) ? r[11:0] : r[23:12];

      wire [11:0] d_abs    = magnitude[12*PICK +: 12];
      wire [5:0]  x_square = (HALF == 0) ? d_abs[5:0] : d_abs[11:6];

      wire [22:0] e_value  = square[23*PICK +: 23];
      wire [12:0] y_scale  = (HALF == 0) ? {1'b0, e_value[11:0]} : {2'b00, e_value[22:12]};

      wire signed [9:0]  x = valid_q[8]  ? {{3{x_filter[6]}}, x_filter} :
                             valid_q[11] ? {4'd0, x_square} :
                             valid_q[13] ? {2'b00, park_scale} :
                             x_cancel;
      wire signed [12:0] y = valid_q[8]  ? {y_filter[11], y_filter} :
                             valid_q[11] ? {1'b0, d_abs} :
                             valid_q[13] ? y_scale :
                             {{3{y_cancel[9]}}, y_cancel};
      wire signed [22:0] xy = x * y;

      always @(posedge bank_clk) begin
        product[23*g +: 23] <= xy;
      end
    end
  endgenerate

  // CYCLES 5 TO 7, INTERFERENCE SUM AND CANCELLED SAMPLE
  // rsh(u - v, 7) is split into the high parts of u and v and a carry of
  // -1 to 1 from their low seven bits, so each step is one adder tree.
  reg  [135:0] interference_free;   // y - P2 - P3 so far, 17 bits a part
  wire [135:0] sum_next;

  generate
    for (a = 0; a < 4; a = a + 1) begin : g_residual
      wire [19:0] ii = product[23*(4*a) +: 20];
      wire [19:0] qq = product[23*(4*a + 1) +: 20];
      wire [19:0] iq = product[23*(4*a + 2) +: 20];
      wire [19:0] qi = product[23*(4*a + 3) +: 20];

      wire [1:0] low_re;
      wire [1:0] low_im;
      wire [6:0] unused_low_re;
      wire [6:0] unused_low_im;

      assign {low_re, unused_low_re} = {2'b00, ii[6:0]} - {2'b00, qq[6:0]} + 9'd64;
      assign {low_im, unused_low_im} = {2'b00, iq[6:0]} + {2'b00, qi[6:0]} + 9'd64;

      wire [16:0] hi_ii    = {{4{ii[19]}}, ii[19:7]};
      wire [16:0] hi_qq    = {{4{qq[19]}}, qq[19:7]};
      wire [16:0] hi_iq    = {{4{iq[19]}}, iq[19:7]};
      wire [16:0] hi_qi    = {{4{qi[19]}}, qi[19:7]};
      wire [16:0] carry_re = {{15{low_re[1]}}, low_re};
      wire [16:0] carry_im = {15'd0, low_im};

      wire [11:0] y_i = park_sample[24*a +: 12];
      wire [11:0] y_q = park_sample[24*a + 12 +: 12];

      wire [16:0] base_i = valid_q[5] ? {{5{y_i[11]}}, y_i} : interference_free[34*a +: 17];
      wire [16:0] base_q = valid_q[5] ? {{5{y_q[11]}}, y_q} : interference_free[34*a + 17 +: 17];

      wire signed [16:0] sum_i = base_i - hi_ii + hi_qq - carry_re;
      wire signed [16:0] sum_q = base_q - hi_iq - hi_qi - carry_im;

      assign sum_next[34*a +: 17]      = sum_i;
      assign sum_next[34*a + 17 +: 17] = sum_q;

      always @(posedge residual_clk) begin
        residual[24*a +: 12]      <= sat12({sum_i[16], sum_i});
        residual[24*a + 12 +: 12] <= sat12({sum_q[16], sum_q});
      end
    end
  endgenerate

  always @(posedge sum_clk) begin
    interference_free <= sum_next;
  end

  // CYCLE 9, LAYER-1 ESTIMATE
  wire [71:0] hi_a;
  wire [71:0] hi_b;
  wire [71:0] hi_c;
  wire [71:0] hi_d;
  wire [71:0] carry_i;
  wire [71:0] carry_q;

  generate
    for (a = 0; a < 4; a = a + 1) begin : g_estimate_term
      wire [18:0] pa = product[23*(4*a) +: 19];
      wire [18:0] pb = product[23*(4*a + 1) +: 19];
      wire [18:0] pc = product[23*(4*a + 2) +: 19];
      wire [18:0] pd = product[23*(4*a + 3) +: 19];

      wire [1:0] low_i;
      wire [1:0] low_q;
      wire [3:0] unused_low_i;
      wire [3:0] unused_low_q;

      assign {low_i, unused_low_i} = {2'b00, pa[3:0]} + {2'b00, pb[3:0]} + 6'd8;
      assign {low_q, unused_low_q} = {2'b00, pc[3:0]} - {2'b00, pd[3:0]} + 6'd8;

      assign hi_a[18*a +: 18]    = {{3{pa[18]}}, pa[18:4]};
      assign hi_b[18*a +: 18]    = {{3{pb[18]}}, pb[18:4]};
      assign hi_c[18*a +: 18]    = {{3{pc[18]}}, pc[18:4]};
      assign hi_d[18*a +: 18]    = {{3{pd[18]}}, pd[18:4]};
      assign carry_i[18*a +: 18] = {16'd0, low_i};
      assign carry_q[18*a +: 18] = {{16{low_q[1]}}, low_q};
    end
  endgenerate

  wire signed [17:0] estimate_i = hi_a[17:0] + hi_b[17:0] + carry_i[17:0]
                                + hi_a[35:18] + hi_b[35:18] + carry_i[35:18]
                                + hi_a[53:36] + hi_b[53:36] + carry_i[53:36]
                                + hi_a[71:54] + hi_b[71:54] + carry_i[71:54];
  wire signed [17:0] estimate_q = hi_c[17:0] - hi_d[17:0] + carry_q[17:0]
                                + hi_c[35:18] - hi_d[35:18] + carry_q[35:18]
                                + hi_c[53:36] - hi_d[53:36] + carry_q[53:36]
                                + hi_c[71:54] - hi_d[71:54] + carry_q[71:54];

  reg [11:0] x_i;
  reg [11:0] x_q;

  always @(posedge estimate_clk) begin
    x_i <= sat12(estimate_i);
    x_q <= sat12(estimate_q);
  end

  // CYCLE 10, NEAREST LEVEL, ITS NEIGHBOURS AND THEIR DISTANCES
  reg [10:0] double_step;
  reg [3:0]  top;

  always @(*) begin
    case (cfg_mod)
      2'd0: begin
        double_step = 11'd182;
        top         = 4'd1;
      end
      2'd1: begin
        double_step = 11'd80;
        top         = 4'd3;
      end
      2'd2: begin
        double_step = 11'd40;
        top         = 4'd7;
      end
      default: begin
        double_step = 11'd20;
        top         = 4'd15;
      end
    endcase
  end

  wire [15:1] passed_i;
  wire [15:1] passed_q;

  wire signed [12:0] x_i_wide = {x_i[11], x_i};
  wire signed [12:0] x_q_wide = {x_q[11], x_q};

  // Decision boundary below level k, G (2k - 2^m), for each modulation.
  generate
    for (g = 1; g < 16; g = g + 1) begin : g_boundary
      localparam signed [12:0] EDGE0 = 91 * (2 * g - 2);
      localparam signed [12:0] EDGE1 = 40 * (2 * g - 4);
      localparam signed [12:0] EDGE2 = 20 * (2 * g - 8);
      localparam signed [12:0] EDGE3 = 10 * (2 * g - 16);

      reg signed [12:0] edge_value;
      reg               used;

      always @(*) begin
        case (cfg_mod)
          2'd0: begin
            edge_value = EDGE0;
            used       = g < 2;
          end
          2'd1: begin
            edge_value = EDGE1;
            used       = g < 4;
          end
          2'd2: begin
            edge_value = EDGE2;
            used       = g < 8;
          end
          default: begin
            edge_value = EDGE3;
            used       = 1'b1;
          end
        endcase
      end

      assign passed_i[g] = used & (x_i_wide >= edge_value);
      assign passed_q[g] = used & (x_q_wide >= edge_value);
    end
  endgenerate

  wire [3:0]  nearest_i = count_passed(passed_i);
  wire [3:0]  nearest_q = count_passed(passed_q);
  wire [10:0] point_i   = level_value(cfg_mod, nearest_i);
  wire [10:0] point_q   = level_value(cfg_mod, nearest_q);

  // Neighbour d of the nearest level is G (2 (k + d) - (2^m - 1)).
  wire [32:0] point_i_next = {point_i + double_step, point_i, point_i - double_step};
  wire [32:0] point_q_next = {point_q + double_step, point_q, point_q - double_step};

  reg [29:0] point_i_s10;   // neighbour levels in symbol units, 10 bits each
  reg [29:0] point_q_s10;
  reg [2:0]  near_i_ok;     // neighbour inside the constellation
  reg [2:0]  near_q_ok;
  reg [3:0]  level_i;
  reg [3:0]  level_q;

  wire [35:0] magnitude_i_next;
  wire [35:0] magnitude_q_next;
  wire [29:0] point_i_short;
  wire [29:0] point_q_short;

  generate
    for (g = 0; g < 3; g = g + 1) begin : g_delta
      wire [10:0] p_i = point_i_next[11*g +: 11];
      wire [10:0] p_q = point_q_next[11*g +: 11];

      wire [12:0] d_i = x_i_wide - {{2{p_i[10]}}, p_i};
      wire [12:0] d_q = x_q_wide - {{2{p_q[10]}}, p_q};
      wire [12:0] a_i = d_i[12] ? (13'd0 - d_i) : d_i;
      wire [12:0] a_q = d_q[12] ? (13'd0 - d_q) : d_q;

      // |x - c| stays below 2^12, because |x| < 2^11 and |c| <= 273.
      wire unused_magnitude_top = a_i[12] ^ a_q[12];
      wire unused_point_sign    = p_i[10] ^ p_q[10];

      assign magnitude_i_next[12*g +: 12] = a_i[11:0];
      assign magnitude_q_next[12*g +: 12] = a_q[11:0];
      assign point_i_short[10*g +: 10]    = p_i[9:0];
      assign point_q_short[10*g +: 10]    = p_q[9:0];
    end
  endgenerate

  always @(posedge nearest_clk) begin
    magnitude_i <= magnitude_i_next;
    magnitude_q <= magnitude_q_next;
    point_i_s10 <= point_i_short;
    point_q_s10 <= point_q_short;
    near_i_ok   <= {nearest_i != top, 1'b1, nearest_i != 4'd0};
    near_q_ok   <= {nearest_q != top, 1'b1, nearest_q != 4'd0};
    level_i     <= nearest_i;
    level_q     <= nearest_q;
  end

  // CYCLE 11, HALF PRODUCTS OF THE SQUARES IN THE BANK
  reg [29:0] point_i_s11;
  reg [29:0] point_q_s11;
  reg [2:0]  near_i_ok_s11;
  reg [2:0]  near_q_ok_s11;
  reg [3:0]  level_i_s11;
  reg [3:0]  level_q_s11;

  always @(posedge square_clk) begin
    point_i_s11   <= point_i_s10;
    point_q_s11   <= point_q_s10;
    near_i_ok_s11 <= near_i_ok;
    near_q_ok_s11 <= near_q_ok;
    level_i_s11   <= level_i;
    level_q_s11   <= level_q;
  end

  // CYCLE 12, SQUARES, CANDIDATE DISTANCES AND ORDER
  // Candidate i = 3 (dQ + 1) + (dI + 1).
  wire [137:0] square_next;

  generate
    for (g = 0; g < 6; g = g + 1) begin : g_square
      wire [22:0] low  = product[23*(2*g) +: 23];
      wire [22:0] high = product[23*(2*g + 1) +: 23];

      wire [5:0] unused_high = high[22:17];

      assign square_next[23*g +: 23] = {high[16:0], 6'd0} + low;
    end
  endgenerate

  wire [215:0] distance;

  generate
    for (g = 0; g < 9; g = g + 1) begin : g_distance
      assign distance[24*g +: 24] = {1'b0, square_next[23*(g%3) +: 23]} + {1'b0, square_next[69 + 23*(g/3) +: 23]};
    end
  endgenerate

  wire [35:0] no_later_next;

  genvar j;
  generate
    for (g = 1; g < 9; g = g + 1) begin : g_order_row
      for (j = 0; j < g; j = j + 1) begin : g_order_col
        localparam PAIR = g * (g - 1) / 2 + j;

        assign no_later_next[PAIR] = distance[24*j +: 24] <= distance[24*g +: 24];
      end
    end
  endgenerate

  wire [8:0] candidate_ok_next;

  generate
    for (g = 0; g < 9; g = g + 1) begin : g_candidate_ok
      assign candidate_ok_next[g] = near_i_ok_s11[g%3] & near_q_ok_s11[g/3];
    end
  endgenerate

  reg [35:0] no_later;      // pair j < i at i(i-1)/2 + j: D_j <= D_i
  reg [8:0]  candidate_ok;
  reg [29:0] point_i_s12;
  reg [29:0] point_q_s12;
  reg [3:0]  level_i_s12;
  reg [3:0]  level_q_s12;

  always @(posedge order_clk) begin
    square       <= square_next;
    no_later     <= no_later_next;
    candidate_ok <= candidate_ok_next;
    point_i_s12  <= point_i_s11;
    point_q_s12  <= point_q_s11;
    level_i_s12  <= level_i_s11;
    level_q_s12  <= level_q_s11;
  end

  // CYCLE 13, RANKS AND LIST
  wire [35:0]  rank;
  wire [35:0]  candidate_level_i;
  wire [35:0]  candidate_level_q;
  wire [179:0] candidate_symbol;

  generate
    for (g = 0; g < 9; g = g + 1) begin : g_rank
      wire [8:0] ahead;

      for (j = 0; j < 9; j = j + 1) begin : g_ahead
        if (j < g) begin : g_lower
          assign ahead[j] = candidate_ok[j] & no_later[g * (g - 1) / 2 + j];
        end else if (j > g) begin : g_higher
          assign ahead[j] = candidate_ok[j] & ~no_later[j * (j - 1) / 2 + g];
        end else begin : g_self
          assign ahead[j] = 1'b0;
        end
      end

      assign rank[4*g +: 4] = {3'd0, ahead[0]} + {3'd0, ahead[1]} + {3'd0, ahead[2]}
                            + {3'd0, ahead[3]} + {3'd0, ahead[4]} + {3'd0, ahead[5]}
                            + {3'd0, ahead[6]} + {3'd0, ahead[7]} + {3'd0, ahead[8]};

      localparam [3:0] SHIFT_I = g % 3;
      localparam [3:0] SHIFT_Q = g / 3;

      assign candidate_level_i[4*g +: 4]  = level_i_s12 + SHIFT_I - 4'd1;
      assign candidate_level_q[4*g +: 4]  = level_q_s12 + SHIFT_Q - 4'd1;
      assign candidate_symbol[20*g +: 20] = {point_q_s12[10*(g/3) +: 10], point_i_s12[10*(g%3) +: 10]};
    end
  endgenerate

  // Exactly one valid candidate holds each rank from 0 to 3. The choice is
  // kept as one-hot offsets per dimension for the metric in cycle 14.
  reg [31:0] list_level;
  reg [79:0] list_symbol;
  reg [11:0] list_pick_i;   // rank r: one-hot dI at 3r+2:3r
  reg [11:0] list_pick_q;

  integer r;
  integer i;

  always @(*) begin
    list_level  = 32'd0;
    list_symbol = 80'd0;
    list_pick_i = 12'd0;
    list_pick_q = 12'd0;
    for (r = 0; r < 4; r = r + 1) begin
      for (i = 0; i < 9; i = i + 1) begin
        if (candidate_ok[i] && rank[4*i +: 4] == r[3:0]) begin
          list_level[8*r +: 4]     = list_level[8*r +: 4] | candidate_level_i[4*i +: 4];
          list_level[8*r + 4 +: 4] = list_level[8*r + 4 +: 4] | candidate_level_q[4*i +: 4];
          list_symbol[20*r +: 20]  = list_symbol[20*r +: 20] | candidate_symbol[20*i +: 20];
          list_pick_i[3*r + i % 3] = 1'b1;
          list_pick_q[3*r + i / 3] = 1'b1;
        end
      end
    end
  end

  reg [31:0] list_level_s13;
  reg [79:0] list_symbol_s13;
  reg [11:0] list_pick_i_s13;
  reg [11:0] list_pick_q_s13;

  always @(posedge list_clk) begin
    list_level_s13  <= list_level;
    list_symbol_s13 <= list_symbol;
    list_pick_i_s13 <= list_pick_i;
    list_pick_q_s13 <= list_pick_q;
  end

  // CYCLE 14, LAYER-1 METRICS
  // a1 D = a1 e_I + a1 e_Q, each from a high and a low half product.
  wire [63:0] list_metric;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_metric
      reg [22:0] lo_i;
      reg [22:0] hi_i;
      reg [22:0] lo_q;
      reg [22:0] hi_q;

      always @(*) begin
        lo_i = 23'd0;
        hi_i = 23'd0;
        lo_q = 23'd0;
        hi_q = 23'd0;
        for (i = 0; i < 3; i = i + 1) begin
          if (list_pick_i_s13[3*g + i]) begin
            lo_i = lo_i | product[23*(2*i) +: 23];
            hi_i = hi_i | product[23*(2*i + 1) +: 23];
          end
          if (list_pick_q_s13[3*g + i]) begin
            lo_q = lo_q | product[23*(6 + 2*i) +: 23];
            hi_q = hi_q | product[23*(6 + 2*i + 1) +: 23];
          end
        end
      end

      wire [5:0] unused_hi = {hi_i[22:20], hi_q[22:20]};

      wire [31:0] scaled_sum = {9'd0, lo_i} + {hi_i[19:0], 12'd0} + {9'd0, lo_q} + {hi_q[19:0], 12'd0} + 32'd16384;

      wire [14:0] unused_scaled_low = scaled_sum[14:0];

      assign list_metric[16*g +: 16] = scaled_sum[31] ? 16'hffff : scaled_sum[30:15];
    end
  endgenerate

  // ELEMENT BUS, STAGE 1
  always @(posedge metric_clk) begin
    bus_address <= park_address;
    cand_symbol <= list_symbol_s13;
    cand_metric <= list_metric;
    cand_level  <= list_level_s13;
    cand_sos    <= park_sos;
  end

  // The next element parks its read data at this element's cycle 14, so
  // beat 1 is copied then and sent a cycle later.
  reg [255:0] second_beat;

  always @(posedge metric_clk) begin
    second_beat <= {park_records, park_channel[319:160]};
  end

  always @(posedge beat_clk) begin
    if (valid_q[14])
      bus_data <= {park_channel[159:0], park_sample};
    else
      bus_data <= second_beat;
  end

  always @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
    end else begin
      bus_valid <= valid_q[14] | valid_q[15];
      bus_first <= valid_q[14];
    end
  end

endmodule
