// Detector branch: candidate cancellation and layers 2 to 4 for one list candidate.
module det_branch #(
  parameter LANES = 4
) (
  input  wire         det_clk,
  input  wire         rst_n,
  input  wire         elem_valid,
  input  wire         elem_first,
  input  wire [7:0]   elem_addr,
  input  wire [255:0] elem_data,
  input  wire [19:0]  cand_sym,
  input  wire [15:0]  cand_metric,
  input  wire [1:0]   cfg_layers,
  input  wire [1:0]   cfg_mod,
  input  wire         store_we,
  input  wire [1:0]   store_lane,
  input  wire [7:0]   store_addr,
  input  wire [63:0]  store_data,
  output wire         res_valid,
  output wire [95:0]  res_data,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         test_mode,       // no test logic before scan insertion
  input  wire [3:0]   scan_in,         // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

  // PIN REGISTERS
  reg elem_valid_q;
  reg elem_first_q;
  reg store_we_q;
  reg [1:0] cfg_layers_q;
  reg [1:0] cfg_mod_q;

  always @(posedge det_clk) begin
    if (!rst_n) begin
      elem_valid_q <= 1'b0;
      elem_first_q <= 1'b0;
      store_we_q <= 1'b0;
      cfg_layers_q <= 2'd0;
      cfg_mod_q <= 2'd0;
    end else begin
      elem_valid_q <= elem_valid;
      elem_first_q <= elem_first;
      store_we_q <= store_we;
      cfg_layers_q <= cfg_layers;
      cfg_mod_q <= cfg_mod;
    end
  end

  wire [255:0] elem_data_q;
  wire [43:0]  elem_head_q;
  wire [73:0]  store_access_q;

  det_stage_reg #(.WIDTH(256)) u_elem_data_pin (
    .clk     (det_clk),
    .scan_en (scan_en),
    .enable  (elem_valid),
    .d       (elem_data),
    .q       (elem_data_q)
  );

  det_stage_reg #(.WIDTH(44)) u_elem_head_pin (
    .clk     (det_clk),
    .scan_en (scan_en),
    .enable  (elem_valid & elem_first),
    .d       ({cand_metric, cand_sym, elem_addr}),
    .q       (elem_head_q)
  );

  det_stage_reg #(.WIDTH(74)) u_store_pin (
    .clk     (det_clk),
    .scan_en (scan_en),
    .enable  (store_we),
    .d       ({store_data, store_addr, store_lane}),
    .q       (store_access_q)
  );

  wire first_beat = elem_valid_q & elem_first_q;

  // STORE
  // The macros read at offset 2 and the word is registered at offset 4. Writes take the same
  // path, so a write never meets a read while det_top keeps writes out of first-beat cycles.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] store_word;             // g_2 and bit 63 of lane 9 are not used
  /* verilator lint_on UNUSEDSIGNAL */

  det_branch_store u_store (
    .clk        (det_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (first_beat),
    .read_addr  (elem_head_q[7:0]),
    .write_en   (store_we_q),
    .write_lane (store_access_q[1:0]),
    .write_addr (store_access_q[9:2]),
    .write_data (store_access_q[73:10]),
    .read_data  (store_word)
  );

  // LAYER CHAIN
  det_layer_chain #(.LANES(LANES)) u_chain (
    .clk         (det_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .first_beat  (first_beat),
    .beat_data   (elem_data_q),
    .cand_sym    (elem_head_q[27:8]),
    .cand_metric (elem_head_q[43:28]),
    .cfg_layers  (cfg_layers_q),
    .cfg_mod     (cfg_mod_q),
    .store_word  (store_word),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // SCAN
  assign scan_out = 4'd0;

endmodule
