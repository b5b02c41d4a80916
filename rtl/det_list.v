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
  output reg  [31:0]  cand_bits,        // rank r: bit b_i at 8r+i
  output reg          cand_sos,

  output wire         store_clash,      // a store write dispatched now meets a first beat at bus stage 2
  output wire         store_clash_next  // the same for a dispatch in the next cycle
);

  // CONSTELLATION
  // Level k of a dimension is G (2k - (2^m - 1)).
  function [12:0] level_value;
    input [1:0] mod;
    input [4:0] k;
    begin
      case (mod)
        2'd0:    level_value = 13'd91 * ({7'd0, k, 1'b0} - 13'd1);
        2'd1:    level_value = 13'd40 * ({7'd0, k, 1'b0} - 13'd3);
        2'd2:    level_value = 13'd20 * ({7'd0, k, 1'b0} - 13'd7);
        default: level_value = 13'd10 * ({7'd0, k, 1'b0} - 13'd15);
      endcase
    end
  endfunction

  // Bits c0 to c(m-1) of level k, from the sign and the nested magnitudes.
  function [3:0] level_bits;
    input [1:0]   mod;
    input integer k;
    integer       depth;
    integer       position;
    integer       rest;
    integer       half;
    integer       j;
    begin
      depth      = {30'd0, mod} + 1;
      position   = 2 * k - ((1 << depth) - 1);
      level_bits = 4'd0;
      level_bits[0] = position < 0;
      rest       = (position < 0) ? -position : position;
      for (j = 1; j < 4; j = j + 1) begin
        if (j < depth) begin
          half = 1 << (depth - j);
          if (rest < half) begin
            rest = half - rest;
          end else begin
            level_bits[j] = 1'b1;
            rest = rest - half;
          end
        end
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

  // CONFIGURATION COPIES
  // The snapshot loads only while the block is idle, and an element reaches
  // this stage at least four cycles after the load, so the decoded copies
  // are always current. They keep the snapshot's long routes out of the
  // operand selects.
  reg [2:0] layer_present;   // layers 2, 3 and 4
  reg       prior_on;
  reg [1:0] modulation;

  always @(posedge clk) begin
    layer_present <= {cfg_layers == 2'd3, cfg_layers[1], cfg_layers != 2'd0};
    prior_on      <= cfg_prior_enable;
    modulation    <= cfg_mod;
  end

  // ELEMENT VALID
  reg [20:2] valid_q;       // element in cycle n

  always @(posedge clk) begin
    if (rst)
      valid_q <= 19'd0;
    else
      valid_q <= {valid_q[19:2], accept};
  end

  // A store write reaches bus stage 2 seven cycles after its dispatch, and a
  // first beat does so in cycle 21.
  assign store_clash      = valid_q[14];
  assign store_clash_next = valid_q[13];

  // CLOCK GATES
  wire entry_clk;
  wire park_clk;
  wire late_clk;
  wire operand_clk;
  wire product_clk;
  wire rounded_clk;
  wire interference_clk;
  wire term_clk;
  wire estimate_clk;
  wire nearest_clk;
  wire distance_clk;
  wire order_clk;
  wire list_clk;
  wire metric_clk;
  wire beat_clk;

  det_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  det_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (valid_q[4]),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  det_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (valid_q[14]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  det_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid_q[4] | valid_q[5] | valid_q[6] | valid_q[9] | valid_q[13] | valid_q[17]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  det_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_q[5] | valid_q[6] | valid_q[7] | valid_q[10] | valid_q[14] | valid_q[18]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  det_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (valid_q[6] | valid_q[7] | valid_q[8]),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  det_clock_gate u_interference_gate (
    .clk         (clk),
    .enable      (valid_q[7] | valid_q[8]),
    .test_enable (scan_en),
    .gated_clk   (interference_clk)
  );

  det_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (valid_q[11]),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  det_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (valid_q[12]),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  det_clock_gate u_nearest_gate (
    .clk         (clk),
    .enable      (valid_q[13]),
    .test_enable (scan_en),
    .gated_clk   (nearest_clk)
  );

  det_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (valid_q[15]),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  det_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (valid_q[16]),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  det_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (valid_q[17]),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  det_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (valid_q[19]),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  det_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (valid_q[19] | valid_q[20]),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // PARKED ELEMENT
  // A register loaded in cycle t holds the element until the next element
  // loads it, no earlier than t + 10. The park copy of cycle 4 serves the
  // cancellation and the filter, and the late copy of cycle 14 the scale
  // products and the element bus.
  reg [95:0]  entry_sample;
  reg         entry_sos;
  reg [7:0]   entry_address;

  always @(posedge entry_clk) begin
    entry_sample  <= sample;
    entry_sos     <= sample_sos;
    entry_address <= bundle_address;
  end

  wire [95:0] records;

  genvar a;
  genvar g;
  genvar l;
  genvar j;
  generate
    for (l = 0; l < 3; l = l + 1) begin : g_record
      assign records[32*l +: 32] = ~layer_present[l] ? 32'd0 :
                                   prior_on ? prior_word[32*l +: 32] :
                                   {12'd256, 20'd0};
    end
  endgenerate

  reg [95:0]  park_sample;
  reg         park_sos;
  reg [7:0]   park_address;
  reg [319:0] park_channel;
  reg [55:0]  park_filter;
  reg [7:0]   park_scale;
  reg [95:0]  park_records;

  always @(posedge park_clk) begin
    park_sample  <= entry_sample;
    park_sos     <= entry_sos;
    park_address <= entry_address;
    park_channel <= bundle_word[319:0];
    park_filter  <= bundle_word[375:320];
    park_scale   <= bundle_word[383:376];
    park_records <= records;
  end

  reg [95:0]  late_sample;
  reg         late_sos;
  reg [7:0]   late_address;
  reg [319:0] late_channel;
  reg [7:0]   late_scale;
  reg [95:0]  late_records;

  always @(posedge late_clk) begin
    late_sample  <= park_sample;
    late_sos     <= park_sos;
    late_address <= park_address;
    late_channel <= park_channel;
    late_scale   <= park_scale;
    late_records <= park_records;
  end

  // MULTIPLIER BANK
  // The multipliers take their operands from registers only. An element loads
  // them in cycles 4, 5 and 6 (cancellation, one layer a cycle), 9 (layer-1
  // filter), 13 (squares, as the high and low parts of d times d) and 17 (a1
  // times the 12-bit halves of the listed distances). These cycles differ
  // modulo 10, so elements on the issue grid never compete for the bank.
  // Complex products take slot 4a+t for I I, Q Q, I Q and Q I (t = 0 to 3).
  // A square takes slot 2n+h, with n = 3 dim + d + 1 and h the high part,
  // and a scale product slot 2r+h for rank r.
  reg  [159:0] operand_x;   // slot n at 10n+9:10n
  reg  [207:0] operand_y;   // slot n at 13n+12:13n
  reg  [367:0] product;     // slot n at 23n+22:23n

  wire [95:0]  cancelled;   // y1, from the interference sum
  wire [77:0]  offset;      // d for the six distances, 13 bits each
  reg  [95:0]  listed;      // the listed D for ranks 0 to 3, 24 bits each

  wire [19:0] cancel_mean = valid_q[4] ? records[19:0] :
                            valid_q[5] ? park_records[51:32] :
                            park_records[83:64];

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_bank
      localparam A      = g / 4;
      localparam T      = g % 4;
      localparam PAIR   = g / 2;
      localparam HIGH   = g % 2;

      wire [19:0] h = valid_q[4] ? bundle_word[20*(4 + A) +: 20] :
                      valid_q[5] ? park_channel[20*(8 + A) +: 20] :
                      park_channel[20*(12 + A) +: 20];
      wire [13:0] w  = park_filter[14*A +: 14];
      wire [23:0] y1 = cancelled[24*A +: 24];

      wire [9:0]  cancel_x = (T == 0 || T == 2) ? h[9:0] : h[19:10];
      wire [9:0]  cancel_y = (T == 0 || T == 3) ? cancel_mean[9:0] : cancel_mean[19:10];
      wire [6:0]  filter_x = (T == 0 || T == 2) ? w[6:0] : w[13:7];
      wire [11:0] filter_y = (T == 0 || T == 3) ? y1[11:0] : y1[23:12];

      wire [9:0]  square_x;
      wire [12:0] square_y;
      wire [9:0]  scale_x;
      wire [12:0] scale_y;

      if (g < 12) begin : g_square_slot
        wire [12:0] d = offset[13*PAIR +: 13];

        assign square_x = (HIGH == 1) ? {{3{d[12]}}, d[12:6]} : {4'd0, d[5:0]};
        assign square_y = d;
      end else begin : g_no_square
        assign square_x = 10'd0;
        assign square_y = 13'd0;
      end

      if (g < 8) begin : g_scale_slot
        wire [23:0] listed_distance = listed[24*PAIR +: 24];

        assign scale_x = {2'b00, late_scale};
        assign scale_y = (HIGH == 1) ? {1'b0, listed_distance[23:12]} : {1'b0, listed_distance[11:0]};
      end else begin : g_no_scale
        assign scale_x = 10'd0;
        assign scale_y = 13'd0;
      end

      reg  [9:0]  x_next;
      reg  [12:0] y_next;

      always @(*) begin
        if (valid_q[9]) begin
          x_next = {{3{filter_x[6]}}, filter_x};
          y_next = {filter_y[11], filter_y};
        end else if (valid_q[13]) begin
          x_next = square_x;
          y_next = square_y;
        end else if (valid_q[17]) begin
          x_next = scale_x;
          y_next = scale_y;
        end else begin
          x_next = cancel_x;
          y_next = {{3{cancel_y[9]}}, cancel_y};
        end
      end

      always @(posedge operand_clk) begin
        operand_x[10*g +: 10] <= x_next;
        operand_y[13*g +: 13] <= y_next;
      end

      wire signed [9:0]  x  = operand_x[10*g +: 10];
      wire signed [12:0] y  = operand_y[13*g +: 13];
      wire signed [22:0] xy = x * y;

      always @(posedge product_clk) begin
        product[23*g +: 23] <= xy;
      end
    end
  endgenerate

  // CYCLES 6 TO 9, ROUNDED PRODUCTS AND CANCELLED SAMPLE
  // Each layer's product is rounded in the cycle after the multiply and
  // subtracted in the cycle after that, and the last one is saturated on the
  // way into the operand registers.
  reg [111:0] rounded;        // antenna a: I at 28a+13:28a, Q above
  reg [127:0] interference;   // antenna a: y minus the layers so far, I at 32a+15:32a, Q above

  generate
    for (a = 0; a < 4; a = a + 1) begin : g_cancel
      wire signed [22:0] ii = product[23*(4*a) +: 23];
      wire signed [22:0] qq = product[23*(4*a + 1) +: 23];
      wire signed [22:0] iq = product[23*(4*a + 2) +: 23];
      wire signed [22:0] qi = product[23*(4*a + 3) +: 23];

      wire signed [23:0] sum_re = ii - qq + 24'sd64;
      wire signed [23:0] sum_im = iq + qi + 24'sd64;

      wire [9:0] unused_re = {sum_re[23:21], sum_re[6:0]};
      wire [9:0] unused_im = {sum_im[23:21], sum_im[6:0]};

      always @(posedge rounded_clk) begin
        rounded[28*a +: 14]      <= sum_re[20:7];
        rounded[28*a + 14 +: 14] <= sum_im[20:7];
      end

      wire signed [13:0] round_i = rounded[28*a +: 14];
      wire signed [13:0] round_q = rounded[28*a + 14 +: 14];
      wire signed [11:0] y_i     = park_sample[24*a +: 12];
      wire signed [11:0] y_q     = park_sample[24*a + 12 +: 12];

      wire signed [15:0] base_i = valid_q[7] ? {{4{y_i[11]}}, y_i} : interference[32*a +: 16];
      wire signed [15:0] base_q = valid_q[7] ? {{4{y_q[11]}}, y_q} : interference[32*a + 16 +: 16];
      wire signed [15:0] left_i = base_i - {{2{round_i[13]}}, round_i};
      wire signed [15:0] left_q = base_q - {{2{round_q[13]}}, round_q};

      always @(posedge interference_clk) begin
        interference[32*a +: 16]      <= left_i;
        interference[32*a + 16 +: 16] <= left_q;
      end

      assign cancelled[24*a +: 12]      = sat12({{2{left_i[15]}}, left_i});
      assign cancelled[24*a + 12 +: 12] = sat12({{2{left_q[15]}}, left_q});
    end
  endgenerate

  // CYCLES 11 AND 12, LAYER-1 ESTIMATE
  reg [127:0] term;         // antenna a: I at 32a+15:32a, Q above

  generate
    for (a = 0; a < 4; a = a + 1) begin : g_term
      wire signed [22:0] pa = product[23*(4*a) +: 23];
      wire signed [22:0] pb = product[23*(4*a + 1) +: 23];
      wire signed [22:0] pc = product[23*(4*a + 2) +: 23];
      wire signed [22:0] pd = product[23*(4*a + 3) +: 23];

      wire signed [23:0] sum_i = pa + pb + 24'sd8;
      wire signed [23:0] sum_q = pc - pd + 24'sd8;

      wire [15:0] unused_sum = {sum_i[23:20], sum_i[3:0], sum_q[23:20], sum_q[3:0]};

      always @(posedge term_clk) begin
        term[32*a +: 16]      <= sum_i[19:4];
        term[32*a + 16 +: 16] <= sum_q[19:4];
      end
    end
  endgenerate

  wire [143:0] term_wide;    // 18-bit copies in the same order

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_term_wide
      assign term_wide[18*g +: 18] = {{2{term[16*g + 15]}}, term[16*g +: 16]};
    end
  endgenerate

  wire signed [17:0] estimate_i = term_wide[17:0]   + term_wide[53:36]
                                + term_wide[89:72]  + term_wide[125:108];
  wire signed [17:0] estimate_q = term_wide[35:18]  + term_wide[71:54]
                                + term_wide[107:90] + term_wide[143:126];

  reg [23:0] estimate;      // x1, I low

  always @(posedge estimate_clk) begin
    estimate <= {sat12(estimate_q), sat12(estimate_i)};
  end

  // CYCLE 13, NEAREST LEVEL AND ITS NEIGHBOURS
  // The edges of every modulation lie on the 256QAM grid 20t - 160, so one
  // set of comparisons serves all four. The one-hot nearest index picks the
  // three neighbour levels from constant tables before the subtraction.
  // Neighbours outside the constellation give values that the ranking ignores.
  reg [59:0] point;         // dim, neighbour d: 10-bit level at 30 dim + 10(d+1)
  reg [5:0]  near_ok;       // neighbour inside the constellation, 3 dim + d + 1
  reg [23:0] near_bits;     // bits of the neighbour level, 12 dim + 4(d+1)

  wire [59:0] point_next;
  wire [5:0]  near_ok_next;
  wire [23:0] near_bits_next;

  genvar dim;
  generate
    for (dim = 0; dim < 2; dim = dim + 1) begin : g_nearest
      wire signed [11:0] x      = estimate[12*dim +: 12];
      wire signed [12:0] x_wide = {x[11], x};

      wire [16:0] reached;      // reached[t]: x >= 20t - 160, with t = 0 always and t = 16 never

      assign reached[0]  = 1'b1;
      assign reached[16] = 1'b0;

      for (j = 1; j < 16; j = j + 1) begin : g_edge
        localparam signed [12:0] EDGE = 20 * j - 160;

        assign reached[j] = x_wide >= EDGE;
      end

      wire [15:0] nearest;    // one-hot level index

      for (j = 0; j < 16; j = j + 1) begin : g_level
        wire at_qpsk;
        wire at_16qam;
        wire at_64qam;
        wire at_256qam = reached[j] & ~reached[j + 1];

        if (j < 2) begin : g_qpsk
          assign at_qpsk = (j == 0) ? ~reached[8] : reached[8];
        end else begin : g_no_qpsk
          assign at_qpsk = 1'b0;
        end

        if (j < 4) begin : g_16qam
          assign at_16qam = reached[4*j] & ~reached[4*j + 4];
        end else begin : g_no_16qam
          assign at_16qam = 1'b0;
        end

        if (j < 8) begin : g_64qam
          assign at_64qam = reached[2*j] & ~reached[2*j + 2];
        end else begin : g_no_64qam
          assign at_64qam = 1'b0;
        end

        assign nearest[j] = (modulation == 2'd0) ? at_qpsk :
                            (modulation == 2'd1) ? at_16qam :
                            (modulation == 2'd2) ? at_64qam : at_256qam;
      end

      // Entry e of each table holds level e - 1, and entries 0 and 17 are 0.
      wire [233:0] level_table; // 13-bit level
      wire [71:0]  bits_table;  // bits of the level

      for (j = 0; j < 18; j = j + 1) begin : g_table
        if (j >= 1 && j <= 16) begin : g_level_entry
          localparam [4:0] INDEX = j - 1;

          assign level_table[13*j +: 13] = level_value(modulation, INDEX);
          assign bits_table[4*j +: 4]    = level_bits(modulation, j - 1);
        end else begin : g_edge_entry
          assign level_table[13*j +: 13] = 13'd0;
          assign bits_table[4*j +: 4]    = 4'd0;
        end
      end

      wire [3:0] top_level = (modulation == 2'd0) ? 4'd1 :
                             (modulation == 2'd1) ? 4'd3 :
                             (modulation == 2'd2) ? 4'd7 : 4'd15;

      for (j = 0; j < 3; j = j + 1) begin : g_neighbour
        reg [12:0] c;
        reg [3:0]  b;
        integer    m;

        always @(*) begin
          c = 13'd0;
          b = 4'd0;
          for (m = 0; m < 16; m = m + 1) begin
            if (nearest[m]) begin
              c = c | level_table[13*(m + j) +: 13];
              b = b | bits_table[4*(m + j) +: 4];
            end
          end
        end

        wire [2:0] unused_level = c[12:10];

        assign offset[13*(3*dim + j) +: 13]      = x_wide - c;
        assign point_next[30*dim + 10*j +: 10]   = c[9:0];
        assign near_bits_next[12*dim + 4*j +: 4] = b;
      end

      assign near_ok_next[3*dim +: 3] = {~nearest[top_level], 1'b1, ~nearest[0]};
    end
  endgenerate

  always @(posedge nearest_clk) begin
    point     <= point_next;
    near_ok   <= near_ok_next;
    near_bits <= near_bits_next;
  end

  // CYCLE 15, CANDIDATE DISTANCES
  // Candidate i = 3 (dQ + 1) + (dI + 1) has D = dI^2 + dQ^2, and each square
  // is 64 (d >> 6) d + (d mod 64) d from two bank slots.
  reg [215:0] distance;     // candidate i at 24i+23:24i

  generate
    for (g = 0; g < 9; g = g + 1) begin : g_distance
      localparam PAIR_I = g % 3;
      localparam PAIR_Q = 3 + g / 3;

      wire signed [22:0] low_i  = product[23*(2*PAIR_I) +: 23];
      wire signed [22:0] high_i = product[23*(2*PAIR_I + 1) +: 23];
      wire signed [22:0] low_q  = product[23*(2*PAIR_Q) +: 23];
      wire signed [22:0] high_q = product[23*(2*PAIR_Q + 1) +: 23];

      wire signed [29:0] high_i_wide = {high_i[22], high_i, 6'd0};
      wire signed [29:0] high_q_wide = {high_q[22], high_q, 6'd0};
      wire signed [29:0] low_i_wide  = {{7{low_i[22]}}, low_i};
      wire signed [29:0] low_q_wide  = {{7{low_q[22]}}, low_q};
      wire signed [29:0] sum         = high_i_wide + high_q_wide + low_i_wide + low_q_wide;

      wire [5:0] unused_sum = sum[29:24];

      always @(posedge distance_clk) begin
        distance[24*g +: 24] <= sum[23:0];
      end
    end
  endgenerate

  // CYCLE 16, PAIRWISE ORDER
  reg [35:0] no_later;      // pair j < i at i(i-1)/2 + j: D_j <= D_i
  reg [8:0]  candidate_ok;

  wire [35:0] no_later_next;
  wire [8:0]  candidate_ok_next;

  generate
    for (g = 1; g < 9; g = g + 1) begin : g_order_row
      for (j = 0; j < g; j = j + 1) begin : g_order_col
        localparam PAIR = g * (g - 1) / 2 + j;

        assign no_later_next[PAIR] = distance[24*j +: 24] <= distance[24*g +: 24];
      end
    end

    for (g = 0; g < 9; g = g + 1) begin : g_candidate_ok
      assign candidate_ok_next[g] = near_ok[g % 3] & near_ok[3 + g / 3];
    end
  endgenerate

  always @(posedge order_clk) begin
    no_later     <= no_later_next;
    candidate_ok <= candidate_ok_next;
  end

  // CYCLE 17, RANKS AND LIST
  // Exactly one valid candidate holds each rank from 0 to 3.
  wire [35:0]  rank;
  wire [179:0] candidate_symbol;
  wire [71:0]  candidate_bits;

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

      wire [3:0] bits_i = near_bits[4*(g % 3) +: 4];
      wire [3:0] bits_q = near_bits[12 + 4*(g / 3) +: 4];

      assign candidate_symbol[20*g +: 20] = {point[30 + 10*(g / 3) +: 10], point[10*(g % 3) +: 10]};
      assign candidate_bits[8*g +: 8]     = {bits_q[3], bits_i[3], bits_q[2], bits_i[2],
                                             bits_q[1], bits_i[1], bits_q[0], bits_i[0]};
    end
  endgenerate

  reg [79:0] list_symbol_next;
  reg [31:0] list_bits_next;

  integer r;
  integer i;

  always @(*) begin
    list_symbol_next = 80'd0;
    list_bits_next   = 32'd0;
    listed           = 96'd0;
    for (r = 0; r < 4; r = r + 1) begin
      for (i = 0; i < 9; i = i + 1) begin
        if (candidate_ok[i] && rank[4*i +: 4] == r[3:0]) begin
          list_symbol_next[20*r +: 20] = list_symbol_next[20*r +: 20] | candidate_symbol[20*i +: 20];
          list_bits_next[8*r +: 8]     = list_bits_next[8*r +: 8] | candidate_bits[8*i +: 8];
          listed[24*r +: 24]           = listed[24*r +: 24] | distance[24*i +: 24];
        end
      end
    end
  end

  reg [79:0] list_symbol;
  reg [31:0] list_bits;

  always @(posedge list_clk) begin
    list_symbol <= list_symbol_next;
    list_bits   <= list_bits_next;
  end

  // CYCLE 19, LAYER-1 METRICS
  wire [63:0] list_metric;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_metric
      wire [22:0] low  = product[23*(2*g) +: 23];
      wire [22:0] high = product[23*(2*g + 1) +: 23];

      wire [5:0]  unused_high = {high[22:20], low[22:20]};

      wire [31:0] scaled_sum = {12'd0, low[19:0]} + {high[19:0], 12'd0} + 32'd16384;

      wire [14:0] unused_scaled_low = scaled_sum[14:0];

      assign list_metric[16*g +: 16] = scaled_sum[31] ? 16'hffff : scaled_sum[30:15];
    end
  endgenerate

  // ELEMENT BUS, STAGE 1
  always @(posedge metric_clk) begin
    bus_address <= late_address;
    cand_symbol <= list_symbol;
    cand_metric <= list_metric;
    cand_bits   <= list_bits;
    cand_sos    <= late_sos;
  end

  always @(posedge beat_clk) begin
    if (valid_q[19])
      bus_data <= {late_channel[159:0], late_sample};
    else
      bus_data <= {late_records, late_channel[319:160]};
  end

  always @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_first <= 1'b0;
    end else begin
      bus_valid <= valid_q[19] | valid_q[20];
      bus_first <= valid_q[19];
    end
  end

endmodule
