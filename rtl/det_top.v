// VIRGA-DET top level with the ports, list stage, merge, top stores and four branches.
module det_top (
  input  wire        det_clk,
  input  wire        det_rst_n,

  input  wire        smp_valid,
  output wire        smp_ready,
  input  wire [95:0] smp_data,
  input  wire        smp_sos,
  input  wire        smp_slot,
  input  wire [6:0]  smp_bundle,

  input  wire        bw_valid,
  output wire        bw_ready,
  input  wire [3:0]  bw_lane,
  input  wire        bw_slot,
  input  wire [6:0]  bw_bundle,
  input  wire [63:0] bw_data,

  input  wire        prior_valid,
  output wire        prior_ready,
  input  wire [95:0] prior_data,

  output wire        llr_valid,
  input  wire        llr_ready,
  output wire [95:0] llr_data,
  output wire        llr_last,
  output wire        llr_sos,

  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [7:0]  apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [20:0] scan_in,
  output wire [20:0] scan_out
);

  // BRANCH SCHEDULE
  // Result beats leave the branch this many cycles after the first beat is
  // in the bus stage 2 register. The first beat reaches that register 21
  // cycles after the sample beat, and the second LLR beat leaves 8 cycles
  // after the layer 4 result. The LLR buffer covers the whole latency.
  localparam RESULT_LAYER2 = 20;
  localparam RESULT_LAYER3 = 32;
  localparam RESULT_LAYER4 = 44;
  localparam LATENCY       = 21 + RESULT_LAYER4 + 8;
  localparam LLR_DEPTH     = (LATENCY + 9) / 10 + 1;

  // Branch store writes pass five more stages on their way to bus stage 2,
  // so that a rewrite accepted 13 cycles after the last sample of its slot
  // still lands after that element's branch store read.
  localparam FORWARD_DELAY = 5;

  // RESETS
  wire det_rst;
  wire apb_rst;

  det_reset_sync u_det_reset (
    .clk       (det_clk),
    .rst_n_in  (det_rst_n),
    .test_mode (test_mode),
    .rst       (det_rst)
  );

  det_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // Each region takes det_rst through three plain stages of its own, so every
  // region leaves reset at the same edge and no transfer between two regions
  // sees one side released first. The branches take it through two stages
  // here and no pin register, so they leave reset one edge before the regions
  // and are cleared one edge earlier. Their inputs still carry the bus
  // stages' reset values at that edge, so nothing is taken early.
  wire west_rst;
  wire north_rst;
  wire east_rst;

  det_reset_stage #(
    .STAGES (3)
  ) u_west_reset (
    .clk       (det_clk),
    .rst_in    (det_rst),
    .test_mode (test_mode),
    .rst       (west_rst)
  );

  det_reset_stage #(
    .STAGES (3)
  ) u_north_reset (
    .clk       (det_clk),
    .rst_in    (det_rst),
    .test_mode (test_mode),
    .rst       (north_rst)
  );

  det_reset_stage #(
    .STAGES (3)
  ) u_east_reset (
    .clk       (det_clk),
    .rst_in    (det_rst),
    .test_mode (test_mode),
    .rst       (east_rst)
  );

  // bw_ready is a flop fed from the second branch stage, so it stays low until
  // the branch pin registers have released.
  reg branch_reset_s1;
  reg branch_reset_s2;

  always @(posedge det_clk) begin
    branch_reset_s1 <= det_rst;
    branch_reset_s2 <= branch_reset_s1;
  end

  wire branch_rst_n = ~branch_reset_s2;

  // PORT GATES
  // The ready and valid outputs also take det_rst_n itself, through buffers
  // only, so that they close as soon as it falls and not three edges later
  // with the region resets.
  wire smp_ready_west;
  wire bw_ready_west;
  wire prior_ready_east;
  wire llr_valid_east;

  assign smp_ready   = smp_ready_west & det_rst_n;
  assign bw_ready    = bw_ready_west & det_rst_n;
  assign prior_ready = prior_ready_east & det_rst_n;
  assign llr_valid   = llr_valid_east & det_rst_n;

  // REGISTERS AND RUN STATE
  wire        enable_sync;
  wire [4:0]  config_value;
  wire [4:0]  clip_value;
  wire        running;
  wire        running_next;
  wire        flush;
  wire [1:0]  cfg_layers;
  wire [1:0]  cfg_mod;
  wire        cfg_prior_enable;
  wire [4:0]  cfg_clip;
  wire        idle;
  wire [31:0] element_count;
  wire [31:0] stall_count;
  wire [31:0] llr_element_count;

  det_apb_regs u_regs (
    .apb_clk          (apb_clk),
    .apb_rst          (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .det_clk          (det_clk),
    .det_rst          (north_rst),
    .scan_en          (scan_en),
    .det_idle         (idle),
    .det_running      (running),
    .det_elements     (element_count),
    .det_llr_elements (llr_element_count),
    .det_stalls       (stall_count),
    .enable_sync      (enable_sync),
    .config_value     (config_value),
    .clip_value       (clip_value)
  );

  det_run_ctrl u_run (
    .clk              (det_clk),
    .rst              (west_rst),
    .enable_sync      (enable_sync),
    .idle             (idle),
    .config_raw       (config_value),
    .clip_raw         (clip_value),
    .running          (running),
    .running_next     (running_next),
    .flush            (flush),
    .cfg_layers       (cfg_layers),
    .cfg_mod          (cfg_mod),
    .cfg_prior_enable (cfg_prior_enable),
    .cfg_clip         (cfg_clip)
  );

  // SAMPLE PORT AND ISSUE
  wire        accept;
  wire [95:0] sample;
  wire        sample_sos;
  wire [7:0]  bundle_address;
  wire        issue_open;
  wire        prior_available;
  wire        llr_done;

  det_smp_in #(
    .LLR_DEPTH (LLR_DEPTH)
  ) u_smp (
    .clk             (det_clk),
    .rst             (west_rst),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready_west),
    .smp_data        (smp_data),
    .smp_sos         (smp_sos),
    .smp_slot        (smp_slot),
    .smp_bundle      (smp_bundle),
    .running         (running),
    .running_next    (running_next),
    .prior_enable    (cfg_prior_enable),
    .prior_available (prior_available),
    .llr_done        (llr_done),
    .accept          (accept),
    .sample          (sample),
    .sample_sos      (sample_sos),
    .bundle_address  (bundle_address),
    .issue_open      (issue_open),
    .idle            (idle),
    .element_count   (element_count),
    .stall_count     (stall_count)
  );

  // BUNDLE WRITES AND STORE
  wire        store_clash;
  wire        store_clash_next;
  wire        top_we;
  wire [2:0]  top_lane;
  wire [7:0]  top_address;
  wire [63:0] top_data;
  wire        fwd_we;
  wire [1:0]  fwd_lane;
  wire [7:0]  fwd_address;
  wire [63:0] fwd_data;
  wire [383:0] bundle_word;

  det_bw_in u_bw (
    .clk              (det_clk),
    .rst              (west_rst),
    .scan_en          (scan_en),
    .branch_live      (branch_rst_n),
    .bw_valid         (bw_valid),
    .bw_ready         (bw_ready_west),
    .bw_lane          (bw_lane),
    .bw_slot          (bw_slot),
    .bw_bundle        (bw_bundle),
    .bw_data          (bw_data),
    .issue_open       (issue_open),
    .read_now         (accept),
    .store_clash      (store_clash),
    .store_clash_next (store_clash_next),
    .top_we           (top_we),
    .top_lane         (top_lane),
    .top_address      (top_address),
    .top_data         (top_data),
    .fwd_we           (fwd_we),
    .fwd_lane         (fwd_lane),
    .fwd_address      (fwd_address),
    .fwd_data         (fwd_data)
  );

  det_bundle_store u_bundle (
    .clk           (det_clk),
    .rst           (west_rst),
    .scan_en       (scan_en),
    .read_enable   (accept),
    .read_address  (bundle_address),
    .write_enable  (top_we),
    .write_lane    (top_lane),
    .write_address (top_address),
    .write_data    (top_data),
    .read_word     (bundle_word)
  );

  // PRIOR PATH
  wire        east_running;
  wire        east_prior_enable;
  wire [1:0]  east_mod;
  wire [1:0]  east_epoch;
  wire        east_pop_valid;
  wire [1:0]  east_pop_epoch;
  wire        east_record_valid;
  wire [1:0]  east_record_epoch;
  wire [95:0] east_record_data;
  wire        west_record_valid;
  wire [1:0]  west_record_epoch;
  wire [95:0] west_record_data;
  wire [1:0]  west_epoch;
  wire        west_pop_valid;
  wire [1:0]  west_pop_epoch;
  wire [95:0] prior_word;

  det_prior_in u_prior_in (
    .clk               (det_clk),
    .rst               (east_rst),
    .scan_en           (scan_en),
    .prior_valid       (prior_valid),
    .prior_ready       (prior_ready_east),
    .prior_data        (prior_data),
    .east_running      (east_running),
    .east_prior_enable (east_prior_enable),
    .east_mod          (east_mod),
    .east_epoch        (east_epoch),
    .pop_valid         (east_pop_valid),
    .pop_epoch         (east_pop_epoch),
    .record_valid      (east_record_valid),
    .record_epoch      (east_record_epoch),
    .record_data       (east_record_data)
  );

  det_prior_xfer #(
    .STAGES (8)
  ) u_prior_xfer (
    .clk               (det_clk),
    .rst               (north_rst),
    .scan_en           (scan_en),
    .east_record_valid (east_record_valid),
    .east_record_epoch (east_record_epoch),
    .east_record_data  (east_record_data),
    .east_running      (east_running),
    .east_prior_enable (east_prior_enable),
    .east_mod          (east_mod),
    .east_epoch        (east_epoch),
    .east_pop_valid    (east_pop_valid),
    .east_pop_epoch    (east_pop_epoch),
    .west_record_valid (west_record_valid),
    .west_record_epoch (west_record_epoch),
    .west_record_data  (west_record_data),
    .west_running      (running),
    .west_prior_enable (cfg_prior_enable),
    .west_mod          (cfg_mod),
    .west_epoch        (west_epoch),
    .west_pop_valid    (west_pop_valid),
    .west_pop_epoch    (west_pop_epoch)
  );

  det_prior_buf u_prior_buf (
    .clk              (det_clk),
    .rst              (west_rst),
    .scan_en          (scan_en),
    .flush            (flush),
    .record_valid     (west_record_valid),
    .record_epoch     (west_record_epoch),
    .record_data      (west_record_data),
    .pop              (accept & cfg_prior_enable),
    .read_record      (prior_word),
    .available        (prior_available),
    .epoch            (west_epoch),
    .pop_return       (west_pop_valid),
    .pop_return_epoch (west_pop_epoch)
  );

  // LIST STAGE
  wire         bus_valid;
  wire         bus_first;
  wire [7:0]   bus_address;
  wire [255:0] bus_data;
  wire [79:0]  cand_symbol;
  wire [63:0]  cand_metric;
  wire [31:0]  cand_bits;
  wire         cand_sos;

  det_list u_list (
    .clk              (det_clk),
    .rst              (west_rst),
    .scan_en          (scan_en),
    .cfg_layers       (cfg_layers),
    .cfg_mod          (cfg_mod),
    .cfg_prior_enable (cfg_prior_enable),
    .accept           (accept),
    .sample           (sample),
    .sample_sos       (sample_sos),
    .bundle_address   (bundle_address),
    .bundle_word      (bundle_word),
    .prior_word       (prior_word),
    .bus_valid        (bus_valid),
    .bus_first        (bus_first),
    .bus_address      (bus_address),
    .bus_data         (bus_data),
    .cand_symbol      (cand_symbol),
    .cand_metric      (cand_metric),
    .cand_bits        (cand_bits),
    .cand_sos         (cand_sos),
    .store_clash      (store_clash),
    .store_clash_next (store_clash_next)
  );

  // STORE FORWARD DELAY
  wire        late_we;
  wire [1:0]  late_lane;
  wire [7:0]  late_address;
  wire [63:0] late_data;

  det_pipe #(
    .WIDTH  (74),
    .STAGES (FORWARD_DELAY)
  ) u_forward (
    .clk       (det_clk),
    .rst       (west_rst),
    .scan_en   (scan_en),
    .in_valid  (fwd_we),
    .in_data   ({fwd_lane, fwd_address, fwd_data}),
    .out_valid (late_we),
    .out_data  ({late_lane, late_address, late_data})
  );

  // BUS STAGE 2 AND BRANCHES
  // One stage 2 copy sits between the west edges of each pair of branches.
  wire [1:0]   pair_valid;
  wire [1:0]   pair_first;
  wire [15:0]  pair_addr;
  wire [511:0] pair_data;
  wire [79:0]  branch_cand_sym;
  wire [63:0]  branch_cand_metric;
  wire [3:0]   pair_layers;
  wire [3:0]   pair_mod;
  wire [1:0]   pair_store_we;
  wire [3:0]   pair_store_lane;
  wire [15:0]  pair_store_addr;
  wire [127:0] pair_store_data;
  wire         res_valid;
  wire [2:0]   unused_res_valid;
  wire [15:0]  branch_scan_out;
  wire [383:0] res_data;

  det_bus_stage u_bus_north (
    .clk             (det_clk),
    .rst             (west_rst),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_first       (bus_first),
    .bus_address     (bus_address),
    .bus_data        (bus_data),
    .bus_cand_symbol (cand_symbol[39:0]),
    .bus_cand_metric (cand_metric[31:0]),
    .cfg_layers      (cfg_layers),
    .cfg_mod         (cfg_mod),
    .fwd_we          (late_we),
    .fwd_lane        (late_lane),
    .fwd_address     (late_address),
    .fwd_data        (late_data),
    .elem_valid      (pair_valid[0]),
    .elem_first      (pair_first[0]),
    .elem_addr       (pair_addr[7:0]),
    .elem_data       (pair_data[255:0]),
    .cand_sym        (branch_cand_sym[39:0]),
    .cand_metric     (branch_cand_metric[31:0]),
    .branch_layers   (pair_layers[1:0]),
    .branch_mod      (pair_mod[1:0]),
    .store_we        (pair_store_we[0]),
    .store_lane      (pair_store_lane[1:0]),
    .store_addr      (pair_store_addr[7:0]),
    .store_data      (pair_store_data[63:0])
  );

  det_bus_stage u_bus_south (
    .clk             (det_clk),
    .rst             (west_rst),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_first       (bus_first),
    .bus_address     (bus_address),
    .bus_data        (bus_data),
    .bus_cand_symbol (cand_symbol[79:40]),
    .bus_cand_metric (cand_metric[63:32]),
    .cfg_layers      (cfg_layers),
    .cfg_mod         (cfg_mod),
    .fwd_we          (late_we),
    .fwd_lane        (late_lane),
    .fwd_address     (late_address),
    .fwd_data        (late_data),
    .elem_valid      (pair_valid[1]),
    .elem_first      (pair_first[1]),
    .elem_addr       (pair_addr[15:8]),
    .elem_data       (pair_data[511:256]),
    .cand_sym        (branch_cand_sym[79:40]),
    .cand_metric     (branch_cand_metric[63:32]),
    .branch_layers   (pair_layers[3:2]),
    .branch_mod      (pair_mod[3:2]),
    .store_we        (pair_store_we[1]),
    .store_lane      (pair_store_lane[3:2]),
    .store_addr      (pair_store_addr[15:8]),
    .store_data      (pair_store_data[127:64])
  );

  det_branch u_branch0 (
    .det_clk     (det_clk),
    .rst_n       (branch_rst_n),
    .elem_valid  (pair_valid[0]),
    .elem_first  (pair_first[0]),
    .elem_addr   (pair_addr[7:0]),
    .elem_data   (pair_data[255:0]),
    .cand_sym    (branch_cand_sym[19:0]),
    .cand_metric (branch_cand_metric[15:0]),
    .cfg_layers  (pair_layers[1:0]),
    .cfg_mod     (pair_mod[1:0]),
    .store_we    (pair_store_we[0]),
    .store_lane  (pair_store_lane[1:0]),
    .store_addr  (pair_store_addr[7:0]),
    .store_data  (pair_store_data[63:0]),
    .res_valid   (res_valid),
    .res_data    (res_data[95:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (branch_scan_out[3:0])
  );

  det_branch u_branch1 (
    .det_clk     (det_clk),
    .rst_n       (branch_rst_n),
    .elem_valid  (pair_valid[0]),
    .elem_first  (pair_first[0]),
    .elem_addr   (pair_addr[7:0]),
    .elem_data   (pair_data[255:0]),
    .cand_sym    (branch_cand_sym[39:20]),
    .cand_metric (branch_cand_metric[31:16]),
    .cfg_layers  (pair_layers[1:0]),
    .cfg_mod     (pair_mod[1:0]),
    .store_we    (pair_store_we[0]),
    .store_lane  (pair_store_lane[1:0]),
    .store_addr  (pair_store_addr[7:0]),
    .store_data  (pair_store_data[63:0]),
    .res_valid   (unused_res_valid[0]),
    .res_data    (res_data[191:96]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (branch_scan_out[7:4])
  );

  det_branch u_branch2 (
    .det_clk     (det_clk),
    .rst_n       (branch_rst_n),
    .elem_valid  (pair_valid[1]),
    .elem_first  (pair_first[1]),
    .elem_addr   (pair_addr[15:8]),
    .elem_data   (pair_data[511:256]),
    .cand_sym    (branch_cand_sym[59:40]),
    .cand_metric (branch_cand_metric[47:32]),
    .cfg_layers  (pair_layers[3:2]),
    .cfg_mod     (pair_mod[3:2]),
    .store_we    (pair_store_we[1]),
    .store_lane  (pair_store_lane[3:2]),
    .store_addr  (pair_store_addr[15:8]),
    .store_data  (pair_store_data[127:64]),
    .res_valid   (unused_res_valid[1]),
    .res_data    (res_data[287:192]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (branch_scan_out[11:8])
  );

  det_branch u_branch3 (
    .det_clk     (det_clk),
    .rst_n       (branch_rst_n),
    .elem_valid  (pair_valid[1]),
    .elem_first  (pair_first[1]),
    .elem_addr   (pair_addr[15:8]),
    .elem_data   (pair_data[511:256]),
    .cand_sym    (branch_cand_sym[79:60]),
    .cand_metric (branch_cand_metric[63:48]),
    .cfg_layers  (pair_layers[3:2]),
    .cfg_mod     (pair_mod[3:2]),
    .store_we    (pair_store_we[1]),
    .store_lane  (pair_store_lane[3:2]),
    .store_addr  (pair_store_addr[15:8]),
    .store_data  (pair_store_data[127:64]),
    .res_valid   (unused_res_valid[2]),
    .res_data    (res_data[383:288]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (branch_scan_out[15:12])
  );

  // SCAN OUTPUTS
  // The last flop of a chain has no reset, so each scan output is held at 0
  // outside shift. The top's own chains 16 to 20 are stitched after
  // synthesis, and the stitch gates their ends with scan_en the same way.
  assign scan_out[15:0]  = branch_scan_out & {16{scan_en}};
  assign scan_out[20:16] = 5'd0;

  wire [4:0] unused_scan_in = scan_in[20:16];

  // MERGE SIDE
  wire        side_valid;
  wire [32:0] side_info;

  det_pipe #(
    .WIDTH  (33),
    .STAGES (3)
  ) u_side (
    .clk       (det_clk),
    .rst       (west_rst),
    .scan_en   (scan_en),
    .in_valid  (bus_first),
    .in_data   ({cand_sos, cand_bits}),
    .out_valid (side_valid),
    .out_data  (side_info)
  );

  // The snapshot only changes while the block is idle, so two plain stages
  // carry it to the east strip.
  reg [8:0] east_config_s1;
  reg [8:0] east_config_s2;

  always @(posedge det_clk) begin
    east_config_s1 <= {cfg_clip, cfg_mod, cfg_layers};
    east_config_s2 <= east_config_s1;
  end

  wire        merge_write;
  wire [1:0]  merge_layer;
  wire [47:0] merge_llrs;
  wire        merge_sos;
  wire        beat0_done;
  wire        element_done;

  det_merge #(
    .RESULT_LAYER2 (RESULT_LAYER2),
    .RESULT_LAYER3 (RESULT_LAYER3),
    .RESULT_LAYER4 (RESULT_LAYER4),
    .SIDE_DEPTH    (LLR_DEPTH)
  ) u_merge (
    .clk          (det_clk),
    .rst          (east_rst),
    .scan_en      (scan_en),
    .cfg_layers   (east_config_s2[1:0]),
    .cfg_mod      (east_config_s2[3:2]),
    .cfg_clip     (east_config_s2[8:4]),
    .bus_first    (bus_first),
    .side_valid   (side_valid),
    .side_bits    (side_info[31:0]),
    .side_sos     (side_info[32]),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .write_valid  (merge_write),
    .write_layer  (merge_layer),
    .write_llrs   (merge_llrs),
    .write_sos    (merge_sos),
    .beat0_done   (beat0_done),
    .element_done (element_done)
  );

  // LLR PORT
  det_llr_out #(
    .LLR_DEPTH (LLR_DEPTH)
  ) u_llr (
    .clk               (det_clk),
    .rst               (east_rst),
    .scan_en           (scan_en),
    .write_valid       (merge_write),
    .write_layer       (merge_layer),
    .write_llrs        (merge_llrs),
    .write_sos         (merge_sos),
    .beat0_done        (beat0_done),
    .element_done      (element_done),
    .llr_valid         (llr_valid_east),
    .llr_ready         (llr_ready),
    .llr_data          (llr_data),
    .llr_last          (llr_last),
    .llr_sos           (llr_sos),
    .llr_done          (llr_done),
    .llr_element_count (llr_element_count)
  );

endmodule
