// Sample port, issue slots, LLR credits and the sample counters.
module det_smp_in #(
  parameter LLR_DEPTH = 13
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // PORT
  input  wire        smp_valid,
  output wire        smp_ready,
  input  wire [95:0] smp_data,
  input  wire        smp_sos,
  input  wire        smp_slot,
  input  wire [6:0]  smp_bundle,

  // RUN STATE
  input  wire        running,
  input  wire        running_next,
  input  wire        prior_enable,
  input  wire        prior_available,
  input  wire        llr_done,

  // ACCEPTED ELEMENT
  output wire        accept,
  output wire [95:0] sample,
  output wire        sample_sos,
  output wire [7:0]  bundle_address,
  output reg         issue_open,      // smp_ready is high for an issue slot this cycle
  output wire        idle,

  // COUNTERS
  output reg  [31:0] element_count,
  output reg  [31:0] stall_count
);

  reg        ready_q;
  reg        ready_d1;
  reg        issue_d1;
  reg        running_d1;
  reg        valid_q;
  reg [95:0] data_q;
  reg        sos_q;
  reg        slot_q;
  reg [6:0]  bundle_q;
  reg [3:0]  slot_count;
  reg [5:0]  occupancy;

  // PORT REGISTERS
  wire port_clk;

  det_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    data_q   <= smp_data;
    sos_q    <= smp_sos;
    slot_q   <= smp_slot;
    bundle_q <= smp_bundle;
  end

  always @(posedge clk) begin
    if (rst) begin
      valid_q    <= 1'b0;
      ready_d1   <= 1'b0;
      issue_d1   <= 1'b0;
      running_d1 <= 1'b0;
    end else begin
      valid_q    <= smp_valid;
      ready_d1   <= ready_q;
      issue_d1   <= issue_open;
      running_d1 <= running;
    end
  end

  assign accept         = valid_q & issue_d1;
  assign sample         = data_q;
  assign sample_sos     = sos_q;
  assign bundle_address = {slot_q, bundle_q};

  // SLOT COUNTER
  wire [3:0] slot_next = (slot_count == 4'd9) ? 4'd0 : slot_count + 4'd1;

  always @(posedge clk) begin
    if (rst)
      slot_count <= 4'd0;
    else
      slot_count <= slot_next;
  end

  // LLR CREDITS
  // Every element holds one LLR buffer entry from its accept to its second LLR beat.
  localparam [5:0] ENTRIES = LLR_DEPTH[5:0];

  wire [5:0] occupancy_next = occupancy + {5'd0, accept} - {5'd0, llr_done};
  wire       credit_ok      = occupancy_next < ENTRIES;

  always @(posedge clk) begin
    if (rst)
      occupancy <= 6'd0;
    else
      occupancy <= occupancy_next;
  end

  assign idle = (occupancy == 6'd0) & ~accept;

  // ISSUE
  // The snapshot is only trusted one cycle after the load, so the first
  // issue slot opens once running has been set for a cycle.
  wire prior_ok   = ~prior_enable | prior_available;
  wire issue_next = running & running_next & (slot_next == 4'd0) & credit_ok & prior_ok;
  wire ready_next = ~running_next | issue_next;

  // The block is stopped after a reset, so smp_ready leaves reset high.
  always @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b1;
      issue_open <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      issue_open <= issue_next;
    end
  end

  assign smp_ready = ready_q & ~rst;

  // COUNTERS
  wire stall = running_d1 & valid_q & ~ready_d1;

  always @(posedge clk) begin
    if (rst) begin
      element_count <= 32'd0;
      stall_count   <= 32'd0;
    end else begin
      if (accept)
        element_count <= element_count + 32'd1;
      if (stall)
        stall_count <= stall_count + 32'd1;
    end
  end

endmodule
