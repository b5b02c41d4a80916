// Bundle write port, scheduled around the element reads of every store.
module det_bw_in (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        branch_live,      // branch pin registers leave reset at the next edge

  // PORT
  input  wire        bw_valid,
  output wire        bw_ready,
  input  wire [3:0]  bw_lane,
  input  wire        bw_slot,
  input  wire [6:0]  bw_bundle,
  input  wire [63:0] bw_data,

  // ELEMENT READS
  input  wire        issue_open,       // an element read may load the top macros next cycle
  input  wire        read_now,         // an element read loads the top macros this cycle
  input  wire        store_clash,      // a forward dispatched now meets a first beat at bus stage 2
  input  wire        store_clash_next, // the same for a dispatch in the next cycle

  // TOP STORE WRITE
  output wire        top_we,
  output wire [2:0]  top_lane,
  output wire [7:0]  top_address,
  output wire [63:0] top_data,

  // BRANCH STORE FORWARD
  output reg         fwd_we,
  output reg  [1:0]  fwd_lane,
  output reg  [7:0]  fwd_address,
  output reg  [63:0] fwd_data
);

  reg        ready_q;
  reg        ready_d1;
  reg        valid_q;
  reg [3:0]  lane_q;
  reg [7:0]  address_q;
  reg [63:0] data_q;

  // PORT REGISTERS
  wire port_clk;

  det_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    lane_q    <= bw_lane;
    address_q <= {bw_slot, bw_bundle};
    data_q    <= bw_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      valid_q  <= 1'b0;
      ready_d1 <= 1'b0;
    end else begin
      valid_q  <= bw_valid;
      ready_d1 <= ready_q;
    end
  end

  wire accept = valid_q & ready_d1;

  // HOLDING REGISTER
  reg        hold_valid;
  reg [3:0]  hold_lane;
  reg [7:0]  hold_address;
  reg [63:0] hold_data;

  wire [3:0]  request_lane    = hold_valid ? hold_lane : lane_q;
  wire [7:0]  request_address = hold_valid ? hold_address : address_q;
  wire [63:0] request_data    = hold_valid ? hold_data : data_q;
  wire        request         = hold_valid | accept;

  wire to_top    = request_lane < 4'd6;
  wire to_branch = (request_lane >= 4'd6) & (request_lane <= 4'd9);

  // Element reads have priority. A top-lane write waits while the top macros
  // are read, and a branch-lane write waits while its forward would meet a
  // first beat at bus stage 2. Lanes 10 to 15 are taken and dropped.
  wire blocked = (to_top & read_now) | (to_branch & store_clash);
  wire go      = request & ~blocked;
  wire hold_load = accept & ~hold_valid & blocked;

  wire hold_clk;

  det_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_lane    <= lane_q;
    hold_address <= address_q;
    hold_data    <= data_q;
  end

  always @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= request & blocked;
  end

  assign top_we      = go & to_top;
  assign top_lane    = request_lane[2:0];
  assign top_address = request_address;
  assign top_data    = request_data;

  // FORWARD DISPATCH
  wire fwd_next = go & to_branch;
  wire fwd_clk;

  det_clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fwd_next),
    .test_enable (scan_en),
    .gated_clk   (fwd_clk)
  );

  always @(posedge fwd_clk) begin
    fwd_lane    <= request_lane[1:0] - 2'd2;
    fwd_address <= request_address;
    fwd_data    <= request_data;
  end

  always @(posedge clk) begin
    if (rst)
      fwd_we <= 1'b0;
    else
      fwd_we <= fwd_next;
  end

  // READY
  // A beat taken in a cycle in which a read or a first beat may follow is
  // possibly held, so the port closes for the next cycle. The holding
  // register then drains before the following beat arrives.
  wire may_block  = issue_open | store_clash_next;
  wire ready_next = branch_live & ~(ready_q & may_block);

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign bw_ready = ready_q & ~rst;

endmodule
