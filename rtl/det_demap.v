// Max-log demapper: per-bit metric differences and the squared distances of one symbol estimate.
module det_demap (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [1:0]   mod,             // 0 QPSK to 3 256QAM
  input  wire [23:0]  estimate,        // x, I at 11:0
  input  wire [9:0]   scale,           // s, carried to the output
  output wire [175:0] metric_diff,     // e1 - e0 of bit i at 22i+21:22i
  output wire [47:0]  square,          // least e of I at 23:0, of Q at 47:24
  output wire [49:0]  scale_out        // five copies of s
);

  // Every dimension is sliced on the 256QAM grid of thresholds 20t - 160 (t = 1 to 15). The
  // other grids are subsets of it, so the nearest level index is the grid index shifted down.

  // Per bit j the two least distances are those of the nearest level and of the nearest level
  // with bit j flipped. Their difference is written as alpha * beta with
  // alpha = +-G (p - pf) and beta = 2x - G (p + pf), where the sign of alpha is that of e1 - e0.
  function [6:0] level_gain;           // G
    input [1:0] mod_code;
    begin
      case (mod_code)
        2'd0:    level_gain = 7'd91;
        2'd1:    level_gain = 7'd40;
        2'd2:    level_gain = 7'd20;
        default: level_gain = 7'd10;
      endcase
    end
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function [18:0] bit_terms;           // {alpha[8:0], sigma[9:0]}, sigma = G (p + pf)
    input [3:0] nearest;
    input [1:0] mod_code;
    input [1:0] bit_index;
    reg        [2:0]  run_log;
    reg        [4:0]  run;
    reg        [4:0]  half;
    reg        [4:0]  shifted;
    reg        [4:0]  base;
    reg        [4:0]  flipped;
    reg        [4:0]  top_level;
    reg signed [7:0]  gain;
    reg signed [5:0]  spread;
    reg signed [6:0]  centre;
    reg signed [14:0] alpha;
    reg signed [14:0] sigma;
    begin
      alpha = 15'sd0;
      sigma = 15'sd0;
      if (bit_index <= mod_code) begin
        run_log = {1'b0, mod_code} + 3'd1 - {1'b0, bit_index};
        run = 5'd1 << run_log;
        half = run >> 1;
        shifted = {1'b0, nearest} + half;
        base = shifted & ~(run - 5'd1);
        if ((shifted & half) == 5'd0)
          flipped = base - half - 5'd1;
        else
          flipped = base + half;
        top_level = (5'd2 << mod_code) - 5'd1;
        gain = {1'b0, level_gain(mod_code)};
        spread = {2'b00, nearest} - {1'b0, flipped};
        centre = {3'b000, nearest} + {2'b00, flipped} - {2'b00, top_level};
        alpha = gain * spread * 15'sd2;
        if ((shifted & run) == 5'd0)
          alpha = -alpha;
        sigma = gain * centre * 15'sd2;
      end
      bit_terms = {alpha[8:0], sigma[9:0]};
    end
  endfunction

  function [8:0] level_value;          // G p of the nearest level
    input [3:0] nearest;
    input [1:0] mod_code;
    reg        [4:0]  top_level;
    reg signed [7:0]  gain;
    reg signed [5:0]  position;
    reg signed [13:0] value;
    begin
      top_level = (5'd2 << mod_code) - 5'd1;
      gain = {1'b0, level_gain(mod_code)};
      position = {1'b0, nearest, 1'b0} - {1'b0, top_level};
      value = gain * position;
      level_value = value[8:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // LEVEL TABLE
  // The level terms depend on the modulation and the nearest level only, so they are tabled at
  // elaboration, 85 bits for each of the 64 codes {mod, nearest}: {alpha and sigma of bits 3 to 0, G p}.
  wire [64*85-1:0] level_table;

  genvar code;
  generate
    for (code = 0; code < 64; code = code + 1) begin : table_g
      localparam [5:0] CODE = code;

      assign level_table[85*code +: 85] = {bit_terms(CODE[3:0], CODE[5:4], 2'd3), bit_terms(CODE[3:0], CODE[5:4], 2'd2),
                                           bit_terms(CODE[3:0], CODE[5:4], 2'd1), bit_terms(CODE[3:0], CODE[5:4], 2'd0),
                                           level_value(CODE[3:0], CODE[5:4])};
    end
  endgenerate

  // MODULATION
  // A local copy of the configuration pin register, which changes only while the block is idle.
  reg [1:0] mod_q;

  always @(posedge clk) begin
    if (!rst_n)
      mod_q <= 2'd0;
    else
      mod_q <= mod;
  end

  // STAGE VALIDS
  reg slice_valid_q;
  reg distance_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_valid_q <= 1'b0;
      distance_valid_q <= 1'b0;
    end else begin
      slice_valid_q <= in_valid;
      distance_valid_q <= slice_valid_q;
    end
  end

  // CLOCK GATES
  wire slice_clk;
  wire distance_clk;
  wire product_clk;

  det_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  det_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (slice_valid_q),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  det_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (distance_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // SCALE
  // s multiplies ten products in the next stage, so its last register is kept in five copies.
  reg [9:0] slice_scale_q;
  reg [9:0] distance_scale_q;

  always @(posedge slice_clk) begin
    slice_scale_q <= scale;
  end

  always @(posedge distance_clk) begin
    distance_scale_q <= slice_scale_q;
  end

  genvar copy;
  generate
    for (copy = 0; copy < 5; copy = copy + 1) begin : scale_g
      reg [9:0] product_scale_q;

      (* keep *)
      always @(posedge product_clk) begin
        product_scale_q <= distance_scale_q;
      end

      assign scale_out[10*copy +: 10] = product_scale_q;
    end
  endgenerate

  // DIMENSIONS
  genvar dim;
  genvar bit_pos;
  genvar step;
  generate
    for (dim = 0; dim < 2; dim = dim + 1) begin : dim_g

      // SLICE
      wire signed [11:0] value = estimate[12*dim +: 12];
      wire        [15:1] above;
      wire        [15:1] crossing;
      reg         [3:0]  level;
      integer            t;

      for (step = 1; step < 16; step = step + 1) begin : threshold_g
        assign above[step] = (value >= 20 * step - 160);
      end

      assign crossing = above & ~{1'b0, above[15:2]};

      always @(*) begin
        level = 4'd0;
        for (t = 1; t < 16; t = t + 1)
          level = level | ({4{crossing[t]}} & t[3:0]);
      end

      reg        [3:0]  nearest_q;
      reg signed [11:0] value_q;

      always @(posedge slice_clk) begin
        nearest_q <= level >> (2'd3 - mod_q);
        value_q <= value;
      end

      // DISTANCES
      wire        [84:0] terms = level_table[85*{mod_q, nearest_q} +: 85];
      wire signed [8:0]  nearest_value = terms[8:0];
      wire signed [12:0] offset = {value_q[11], value_q} - {{4{nearest_value[8]}}, nearest_value};
      wire signed [13:0] doubled = {value_q[11], value_q, 1'b0};

      reg signed [12:0] offset_q;

      always @(posedge distance_clk) begin
        offset_q <= offset;
      end

      // PRODUCTS
      // The two squares leave separately. Each is scaled by s on its own, and the path metric
      // sum adds them.
      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [25:0] offset_square = offset_q * offset_q;
      /* verilator lint_on UNUSEDSIGNAL */

      reg [23:0] square_q;

      always @(posedge product_clk) begin
        square_q <= offset_square[23:0];
      end

      assign square[24*dim +: 24] = square_q;

      for (bit_pos = 0; bit_pos < 4; bit_pos = bit_pos + 1) begin : bit_g
        wire signed [8:0]  alpha = terms[9 + 19*bit_pos + 10 +: 9];
        wire signed [9:0]  sigma = terms[9 + 19*bit_pos +: 10];
        wire signed [13:0] beta = doubled - {{4{sigma[9]}}, sigma};

        reg signed [8:0]  alpha_q;
        reg signed [13:0] beta_q;

        always @(posedge distance_clk) begin
          alpha_q <= alpha;
          beta_q <= beta;
        end

        wire signed [21:0] diff = alpha_q * beta_q;

        reg [21:0] diff_q;

        always @(posedge product_clk) begin
          diff_q <= diff;
        end

        assign metric_diff[22*(2*bit_pos+dim) +: 22] = diff_q;
      end

    end
  endgenerate

endmodule
