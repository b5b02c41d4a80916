// Merge of the per-bit minima over the four branches into clipped extrinsic LLRs.
module det_merge #(
  parameter RESULT_LAYER2 = 27,    // cycles from the bus stage 2 first beat to res_valid
  parameter RESULT_LAYER3 = 49,
  parameter RESULT_LAYER4 = 71,
  parameter SIDE_DEPTH    = 13
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [1:0]   cfg_layers,
  input  wire [1:0]   cfg_mod,
  input  wire [4:0]   cfg_clip,

  // ELEMENT TIMING AND SIDE INFORMATION
  input  wire         bus_first,       // bus stage 1 first beat
  input  wire         side_valid,
  input  wire [31:0]  side_bits,       // rank r: candidate bit b_i at 8r+i
  input  wire         side_sos,

  // BRANCH RESULTS
  input  wire         res_valid,       // branch 0
  input  wire [383:0] res_data,        // branch j at 96j+95:96j

  // LLR BUFFER WRITE
  output wire         write_valid,
  output wire [1:0]   write_layer,     // layer minus 1
  output wire [47:0]  write_llrs,
  output wire         write_sos,
  output wire         beat0_done,
  output wire         element_done
);

  localparam integer LINE         = RESULT_LAYER4 + 2;
  localparam integer LAMBDA_DEPTH = (RESULT_LAYER4 - RESULT_LAYER2 + 4) / 10 + 1;

  localparam [3:0] LAMBDA_LAST = LAMBDA_DEPTH[3:0] - 4'd1;
  localparam [3:0] SIDE_LAST   = SIDE_DEPTH[3:0] - 4'd1;

  // ELEMENT TIMING
  // A token follows every first beat, so that each result beat is known by
  // its arrival cycle. The layer offsets are the branch schedule.
  reg [LINE-1:0] token;

  always @(posedge clk) begin
    if (rst)
      token <= {LINE{1'b0}};
    else
      token <= {token[LINE-2:0], bus_first};
  end

  // RESULT CAPTURE
  reg         capture_valid;
  reg [383:0] capture;
  wire        capture_clk;

  det_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture <= res_data;
  end

  always @(posedge clk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= res_valid;
  end

  wire layer2_beat = capture_valid & token[RESULT_LAYER2 + 1];
  wire layer3_beat = capture_valid & token[RESULT_LAYER3 + 1];
  wire layer4_beat = capture_valid & token[RESULT_LAYER4 + 1];

  wire [255:0] capture_lambda = {capture[351:288], capture[255:192], capture[159:96], capture[63:0]};
  wire [63:0]  capture_metric = {capture[367:352], capture[271:256], capture[175:160], capture[79:64]};

  wire [63:0]  unused_capture = {capture[383:368], capture[287:272], capture[191:176], capture[95:80]};

  // LAMBDA STORE FOR LAYERS 2 AND 3
  reg [3:0] pointer2;
  reg [3:0] pointer3;
  reg [3:0] pointer4;

  wire [256*LAMBDA_DEPTH-1:0] lambda2;
  wire [256*LAMBDA_DEPTH-1:0] lambda3;

  genvar e;
  generate
    for (e = 0; e < LAMBDA_DEPTH; e = e + 1) begin : g_lambda
      localparam [3:0] ENTRY = e;

      wire clk2;
      wire clk3;

      det_clock_gate u_gate2 (
        .clk         (clk),
        .enable      (layer2_beat & (pointer2 == ENTRY)),
        .test_enable (scan_en),
        .gated_clk   (clk2)
      );

      det_clock_gate u_gate3 (
        .clk         (clk),
        .enable      (layer3_beat & (pointer3 == ENTRY)),
        .test_enable (scan_en),
        .gated_clk   (clk3)
      );

      reg [255:0] entry2;
      reg [255:0] entry3;

      always @(posedge clk2) begin
        entry2 <= capture_lambda;
      end

      always @(posedge clk3) begin
        entry3 <= capture_lambda;
      end

      assign lambda2[256*e +: 256] = entry2;
      assign lambda3[256*e +: 256] = entry3;
    end
  endgenerate

  // SIDE INFORMATION
  reg [3:0]             side_write;
  reg [3:0]             side_read;
  wire [33*SIDE_DEPTH-1:0] side;

  generate
    for (e = 0; e < SIDE_DEPTH; e = e + 1) begin : g_side
      localparam [3:0] ENTRY = e;

      wire side_clk;

      det_clock_gate u_gate (
        .clk         (clk),
        .enable      (side_valid & (side_write == ENTRY)),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );

      reg [32:0] entry;

      always @(posedge side_clk) begin
        entry <= {side_sos, side_bits};
      end

      assign side[33*e +: 33] = entry;
    end
  endgenerate

  // SEQUENCE
  // The layer 4 beat brings the final path metrics. In its capture cycle the
  // metrics are taken relative to the least one, and the layer 4 lambdas and
  // the element's side entry are loaded into the engine input registers.
  // Then layers 4, 1, 2 and 3 pass the engine one a cycle, so that beat 0
  // completes first, and the stored lambdas of layers 2 and 3 are loaded a
  // cycle ahead of their pass.
  reg [3:0]  step;
  reg [31:0] relative;      // branch j at 8j+7:8j, PM_j - min PM, at most 255

  always @(posedge clk) begin
    if (rst)
      step <= 4'd0;
    else
      step <= {step[2:0], layer4_beat};
  end

  always @(posedge clk) begin
    if (rst) begin
      pointer2   <= 4'd0;
      pointer3   <= 4'd0;
      pointer4   <= 4'd0;
      side_write <= 4'd0;
      side_read  <= 4'd0;
    end else begin
      if (layer2_beat)
        pointer2 <= (pointer2 == LAMBDA_LAST) ? 4'd0 : pointer2 + 4'd1;
      if (layer3_beat)
        pointer3 <= (pointer3 == LAMBDA_LAST) ? 4'd0 : pointer3 + 4'd1;
      if (step[2])
        pointer4 <= (pointer4 == LAMBDA_LAST) ? 4'd0 : pointer4 + 4'd1;
      if (side_valid)
        side_write <= (side_write == SIDE_LAST) ? 4'd0 : side_write + 4'd1;
      if (layer4_beat)
        side_read <= (side_read == SIDE_LAST) ? 4'd0 : side_read + 4'd1;
    end
  end

  // RELATIVE METRICS
  // Every merge minimum lies within 128 of the least path metric, so the
  // terms are kept as 8-bit distances above it, saturated at 255. A layer-1
  // difference of 255 still clips to the full CLIP. All pairwise differences
  // are formed at once, and the least metric picks its column.
  wire [271:0] metric_gap;  // PM_c - PM_j at 17(4c+j)+16:17(4c+j)
  wire [3:0]   least;       // one-hot, lowest index among equal metrics

  genvar c;
  genvar k;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_gap_row
      for (k = 0; k < 4; k = k + 1) begin : g_gap_col
        assign metric_gap[17*(4*c + k) +: 17] = {1'b0, capture_metric[16*c +: 16]} - {1'b0, capture_metric[16*k +: 16]};
      end
    end

    for (k = 0; k < 4; k = k + 1) begin : g_least
      wire [3:0] below;

      for (c = 0; c < 4; c = c + 1) begin : g_against
        if (c < k) begin : g_earlier
          assign below[c] = metric_gap[17*(4*k + c) + 16];
        end else if (c > k) begin : g_later
          assign below[c] = ~metric_gap[17*(4*c + k) + 16];
        end else begin : g_self
          assign below[c] = 1'b1;
        end
      end

      assign least[k] = &below;
    end
  endgenerate

  wire [31:0] relative_next;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_relative
      reg [16:0] above;
      integer    m;

      always @(*) begin
        above = 17'd0;
        for (m = 0; m < 4; m = m + 1) begin
          if (least[m])
            above = above | metric_gap[17*(4*c + m) +: 17];
        end
      end

      assign relative_next[8*c +: 8] = (above[15:8] != 8'd0) ? 8'd255 : above[7:0];
    end
  endgenerate

  wire relative_clk;

  det_clock_gate u_relative_gate (
    .clk         (clk),
    .enable      (layer4_beat),
    .test_enable (scan_en),
    .gated_clk   (relative_clk)
  );

  always @(posedge relative_clk) begin
    relative <= relative_next;
  end

  // ENGINE INPUTS
  // The lambdas of the next pass are loaded as sign and magnitude (9 bits,
  // branch j and bit i at 9(8j+i)), so the engine starts from the magnitude.
  reg [255:0] lambda_source;
  integer     n;

  always @(*) begin
    lambda_source = capture_lambda;
    for (n = 0; n < LAMBDA_DEPTH; n = n + 1) begin
      if (step[1] && pointer4 == n[3:0])
        lambda_source = lambda2[256*n +: 256];
      if (step[2] && pointer4 == n[3:0])
        lambda_source = lambda3[256*n +: 256];
    end
  end

  wire [287:0] lambda_next;

  genvar v;
  generate
    for (v = 0; v < 32; v = v + 1) begin : g_magnitude
      wire [7:0] value = lambda_source[8*v +: 8];

      assign lambda_next[9*v +: 9] = {value[7], value[7] ? (8'd0 - value) : value};
    end
  endgenerate

  reg [287:0] lambda;
  reg [32:0]  side_entry;
  reg [32:0]  side_next;

  always @(*) begin
    side_next = 33'd0;
    for (n = 0; n < SIDE_DEPTH; n = n + 1) begin
      if (side_read == n[3:0])
        side_next = side[33*n +: 33];
    end
  end

  wire lambda_clk;
  wire side_clk;

  det_clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (layer4_beat | step[1] | step[2]),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  det_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (layer4_beat),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always @(posedge lambda_clk) begin
    lambda <= lambda_next;
  end

  always @(posedge side_clk) begin
    side_entry <= side_next;
  end

  assign write_sos = side_entry[32];

  // ENGINE STAGE 1, TERMS AND MINIMA
  // Each minimum over the four branches is picked by six comparisons made at
  // once, the lowest index winning a tie.
  function [7:0] least_of_four;
    input [31:0] term;      // branch j at 8j+7:8j
    reg   [7:0]  t0;
    reg   [7:0]  t1;
    reg   [7:0]  t2;
    reg   [7:0]  t3;
    reg          le01;
    reg          le02;
    reg          le03;
    reg          le12;
    reg          le13;
    reg          le23;
    begin
      t0   = term[7:0];
      t1   = term[15:8];
      t2   = term[23:16];
      t3   = term[31:24];
      le01 = t0 <= t1;
      le02 = t0 <= t2;
      le03 = t0 <= t3;
      le12 = t1 <= t2;
      le13 = t1 <= t3;
      le23 = t2 <= t3;
      least_of_four = ({8{le01 & le02 & le03}}    & t0)
                    | ({8{~le01 & le12 & le13}}   & t1)
                    | ({8{~le02 & ~le12 & le23}}  & t2)
                    | ({8{~le03 & ~le13 & ~le23}} & t3);
    end
  endfunction

  wire engine_start = |step;
  wire first_layer  = step[1];
  wire engine_clk;

  det_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_start),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  reg [127:0] minimum;      // bit i: M0 at 16i+7:16i, M1 at 16i+15:16i+8
  reg         engine_valid;
  reg [1:0]   engine_layer;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bit
      wire [31:0] term0;
      wire [31:0] term1;

      for (c = 0; c < 4; c = c + 1) begin : g_branch
        wire [7:0] base      = relative[8*c +: 8];
        wire [8:0] entry     = lambda[9*(8*c + b) +: 9];
        wire       negative  = entry[8];
        wire [8:0] raised    = {1'b0, base} + {1'b0, entry[7:0]};
        wire [7:0] penalty   = raised[8] ? 8'd255 : raised[7:0];
        wire       bit_one   = side_entry[8*c + b];

        assign term0[8*c +: 8] = first_layer ? (bit_one ? 8'd255 : base) :
                                 negative    ? penalty : base;
        assign term1[8*c +: 8] = first_layer ? (bit_one ? base : 8'd255) :
                                 negative    ? base : penalty;
      end

      always @(posedge engine_clk) begin
        minimum[16*b +: 16] <= {least_of_four(term1), least_of_four(term0)};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      engine_valid <= 1'b0;
      engine_layer <= 2'd0;
    end else begin
      engine_valid <= engine_start;
      engine_layer <= step[0] ? 2'd3 : step[1] ? 2'd0 : step[2] ? 2'd1 : 2'd2;
    end
  end

  // ENGINE STAGE 2, DIFFERENCE AND CLIP
  wire layer_present = (engine_layer == 2'd0) | (cfg_layers >= engine_layer);

  wire signed [8:0] clip_high = {4'd0, cfg_clip};
  wire signed [8:0] clip_low  = 9'sd0 - clip_high;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_llr
      localparam [2:0] BIT = b;

      wire [7:0] m0 = minimum[16*b +: 8];
      wire [7:0] m1 = minimum[16*b + 8 +: 8];

      wire signed [8:0] difference = {1'b0, m1} - {1'b0, m0};
      wire signed [8:0] clipped    = (difference > clip_high) ? clip_high :
                                     (difference < clip_low)  ? clip_low  : difference;

      wire bit_present;

      if (b < 2) begin : g_always
        assign bit_present = layer_present;
      end else begin : g_by_mod
        assign bit_present = layer_present & (cfg_mod >= BIT[2:1]);
      end

      wire [2:0] unused_clipped = clipped[8:6];

      assign write_llrs[6*b +: 6] = bit_present ? clipped[5:0] : 6'd0;
    end
  endgenerate

  assign write_valid = engine_valid;
  assign write_layer = engine_layer;

  assign beat0_done   = engine_valid & (engine_layer == 2'd1);
  assign element_done = engine_valid & (engine_layer == 2'd2);

endmodule
