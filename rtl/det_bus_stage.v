// Element bus and store forward registers between the west edges of two branches.
module det_bus_stage (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // FROM THE LIST STAGE
  input  wire         bus_valid,
  input  wire         bus_first,
  input  wire [7:0]   bus_address,
  input  wire [255:0] bus_data,
  input  wire [39:0]  bus_cand_symbol,  // upper branch at 19:0
  input  wire [31:0]  bus_cand_metric,
  input  wire [1:0]   cfg_layers,
  input  wire [1:0]   cfg_mod,

  // FROM THE BUNDLE WRITE PORT
  input  wire         fwd_we,
  input  wire [1:0]   fwd_lane,
  input  wire [7:0]   fwd_address,
  input  wire [63:0]  fwd_data,

  // TO THE BRANCH PINS
  output reg          elem_valid,
  output reg          elem_first,      // the first-beat flop that store writes avoid
  output reg  [7:0]   elem_addr,
  output reg  [255:0] elem_data,
  output reg  [39:0]  cand_sym,
  output reg  [31:0]  cand_metric,
  output reg  [1:0]   branch_layers,
  output reg  [1:0]   branch_mod,
  output reg          store_we,
  output reg  [1:0]   store_lane,
  output reg  [7:0]   store_addr,
  output reg  [63:0]  store_data
);

  wire beat_clk;
  wire first_clk;
  wire store_clk;

  det_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (bus_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  det_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (bus_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  det_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (fwd_we),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // ELEMENT BUS
  always @(posedge beat_clk) begin
    elem_data <= bus_data;
  end

  always @(posedge first_clk) begin
    elem_addr   <= bus_address;
    cand_sym    <= bus_cand_symbol;
    cand_metric <= bus_cand_metric;
  end

  // STORE FORWARD
  always @(posedge store_clk) begin
    store_lane <= fwd_lane;
    store_addr <= fwd_address;
    store_data <= fwd_data;
  end

  // CONTROL
  always @(posedge clk) begin
    if (rst) begin
      elem_valid    <= 1'b0;
      elem_first    <= 1'b0;
      store_we      <= 1'b0;
      branch_layers <= 2'd0;
      branch_mod    <= 2'd0;
    end else begin
      elem_valid    <= bus_valid;
      elem_first    <= bus_first;
      store_we      <= fwd_we;
      branch_layers <= cfg_layers;
      branch_mod    <= cfg_mod;
    end
  end

endmodule
