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
  input  wire [31:0]  side_level,
  input  wire         side_sos,

  // BRANCH RESULTS
  input  wire         res_valid,       // branch 0
  input  wire [383:0] res_data,        // branch j at 96j+95:96j

  // LLR BUFFER WRITE
  output wire         write_valid,
  output wire [1:0]   write_layer,     // layer minus 1
  output wire [47:0]  write_llrs,
  output reg          write_sos,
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
        entry <= {side_sos, side_level};
      end

      assign side[33*e +: 33] = entry;
    end
  endgenerate

  // The layer 4 beat must stay in the capture register for a second cycle,
  // so no other result beat may follow it at once.
  generate
    if ((RESULT_LAYER4 + 1 - RESULT_LAYER2) % 10 == 0 || (RESULT_LAYER4 + 1 - RESULT_LAYER3) % 10 == 0) begin : g_schedule_check
      det_merge_schedule_not_supported u_check ();
    end
  endgenerate

  // SEQUENCE
  // The layer 4 beat brings the final path metrics. The cycle after it
  // forms each branch's metric above the least one, then layers 4, 1, 2
  // and 3 pass the engine, so that beat 0 completes first.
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
      if (step[3])
        pointer4 <= (pointer4 == LAMBDA_LAST) ? 4'd0 : pointer4 + 4'd1;
      if (side_valid)
        side_write <= (side_write == SIDE_LAST) ? 4'd0 : side_write + 4'd1;
      if (step[1])
        side_read <= (side_read == SIDE_LAST) ? 4'd0 : side_read + 4'd1;
    end
  end

  // RELATIVE METRICS
  // Every merge minimum lies within 128 of the least path metric, so the
  // terms are kept as 8-bit distances above it, saturated at 255. A layer-1
  // difference of 255 still clips to the full CLIP.
  wire [15:0] pm0 = capture_metric[15:0];
  wire [15:0] pm1 = capture_metric[31:16];
  wire [15:0] pm2 = capture_metric[47:32];
  wire [15:0] pm3 = capture_metric[63:48];
  wire [15:0] low01   = (pm0 < pm1) ? pm0 : pm1;
  wire [15:0] low23   = (pm2 < pm3) ? pm2 : pm3;
  wire [15:0] least   = (low01 < low23) ? low01 : low23;

  wire [31:0] relative_next;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_relative
      wire [15:0] above = capture_metric[16*c +: 16] - least;

      assign relative_next[8*c +: 8] = (above > 16'd255) ? 8'd255 : above[7:0];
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
  wire engine_start = |step;
  wire first_layer  = step[1];

  reg [255:0] lambda;
  integer     k;

  always @(*) begin
    lambda = capture_lambda;
    for (k = 0; k < LAMBDA_DEPTH; k = k + 1) begin
      if (step[2] && pointer4 == k[3:0])
        lambda = lambda2[256*k +: 256];
      if (step[3] && pointer4 == k[3:0])
        lambda = lambda3[256*k +: 256];
    end
  end

  reg [32:0] side_entry;
  integer    n;

  always @(*) begin
    side_entry = 33'd0;
    for (n = 0; n < SIDE_DEPTH; n = n + 1) begin
      if (side_read == n[3:0])
        side_entry = side[33*n +: 33];
    end
  end

  function [3:0] level_bits;
    input [1:0] mod;
    input [3:0] level;
    reg   [5:0] position;
    reg   [4:0] rest;
    reg   [4:0] half;
    reg   [2:0] depth;
    integer     j;
    begin
      depth      = {1'b0, mod} + 3'd1;
      position   = {1'b0, level, 1'b0} - ((6'd1 << depth) - 6'd1);
      level_bits = 4'd0;
      level_bits[0] = position[5];
      rest       = position[5] ? (5'd0 - position[4:0]) : position[4:0];
      for (j = 1; j < 4; j = j + 1) begin
        if (j < depth) begin
          half = 5'd1 << (depth - j[2:0]);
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

  // Candidate bit i of the layer-1 symbol, I for even i and Q for odd i.
  wire [31:0] candidate_bits;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_candidate
      wire [3:0] bits_i = level_bits(cfg_mod, side_entry[8*c +: 4]);
      wire [3:0] bits_q = level_bits(cfg_mod, side_entry[8*c + 4 +: 4]);

      assign candidate_bits[8*c +: 8] = {bits_q[3], bits_i[3], bits_q[2], bits_i[2],
                                         bits_q[1], bits_i[1], bits_q[0], bits_i[0]};
    end
  endgenerate

  // ENGINE STAGE 1, TERMS AND FIRST MINIMUM
  wire engine_clk;

  det_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_start),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  reg [255:0] pair_min;     // bit i: M0 pairs at 32i+15:32i, M1 pairs at 32i+31:32i+16
  reg         engine_valid;
  reg [1:0]   engine_layer;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bit
      wire [31:0] term0;
      wire [31:0] term1;

      for (c = 0; c < 4; c = c + 1) begin : g_branch
        wire [7:0] base      = relative[8*c +: 8];
        wire [7:0] value     = lambda[64*c + 8*b +: 8];
        wire [7:0] magnitude = value[7] ? (8'd0 - value) : value;
        wire [8:0] raised    = {1'b0, base} + {1'b0, magnitude};
        wire [7:0] penalty   = raised[8] ? 8'd255 : raised[7:0];
        wire       bit_one   = candidate_bits[8*c + b];

        assign term0[8*c +: 8] = first_layer ? (bit_one ? 8'd255 : base) :
                                 value[7]    ? penalty : base;
        assign term1[8*c +: 8] = first_layer ? (bit_one ? base : 8'd255) :
                                 value[7]    ? base : penalty;
      end

      wire [7:0] low0  = (term0[7:0]   < term0[15:8])  ? term0[7:0]   : term0[15:8];
      wire [7:0] high0 = (term0[23:16] < term0[31:24]) ? term0[23:16] : term0[31:24];
      wire [7:0] low1  = (term1[7:0]   < term1[15:8])  ? term1[7:0]   : term1[15:8];
      wire [7:0] high1 = (term1[23:16] < term1[31:24]) ? term1[23:16] : term1[31:24];

      always @(posedge engine_clk) begin
        pair_min[32*b +: 32] <= {high1, low1, high0, low0};
      end
    end
  endgenerate

  always @(posedge engine_clk) begin
    write_sos <= side_entry[32];
  end

  always @(posedge clk) begin
    if (rst) begin
      engine_valid <= 1'b0;
      engine_layer <= 2'd0;
    end else begin
      engine_valid <= engine_start;
      engine_layer <= step[0] ? 2'd3 : step[1] ? 2'd0 : step[2] ? 2'd1 : 2'd2;
    end
  end

  // ENGINE STAGE 2, MINIMA, DIFFERENCE AND CLIP
  wire layer_present = (engine_layer == 2'd0) | (cfg_layers >= engine_layer);

  wire signed [8:0] clip_high = {4'd0, cfg_clip};
  wire signed [8:0] clip_low  = 9'sd0 - clip_high;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_llr
      localparam [2:0] BIT = b;

      wire [31:0] pairs = pair_min[32*b +: 32];
      wire [7:0]  m0    = (pairs[7:0]   < pairs[15:8])  ? pairs[7:0]   : pairs[15:8];
      wire [7:0]  m1    = (pairs[23:16] < pairs[31:24]) ? pairs[23:16] : pairs[31:24];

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
