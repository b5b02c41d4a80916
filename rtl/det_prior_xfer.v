// Prior transport through the north band, records going west and control and pops going east.
module det_prior_xfer #(
  parameter STAGES = 8
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // EAST END
  input  wire        east_record_valid,
  input  wire [1:0]  east_record_epoch,
  input  wire [95:0] east_record_data,
  output wire        east_running,
  output wire        east_prior_enable,
  output wire [1:0]  east_mod,
  output wire [1:0]  east_epoch,
  output wire        east_pop_valid,
  output wire [1:0]  east_pop_epoch,

  // WEST END
  output wire        west_record_valid,
  output wire [1:0]  west_record_epoch,
  output wire [95:0] west_record_data,
  input  wire        west_running,
  input  wire        west_prior_enable,
  input  wire [1:0]  west_mod,
  input  wire [1:0]  west_epoch,
  input  wire        west_pop_valid,
  input  wire [1:0]  west_pop_epoch
);

  // RECORDS WESTWARD
  det_pipe #(
    .WIDTH  (98),
    .STAGES (STAGES)
  ) u_records (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (east_record_valid),
    .in_data   ({east_record_epoch, east_record_data}),
    .out_valid (west_record_valid),
    .out_data  ({west_record_epoch, west_record_data})
  );

  // CONTROL AND POPS EASTWARD
  // Both travel in the same stages, so the east sees a new epoch no later
  // than any pop of that epoch.
  reg [STAGES*6-1:0] control_q;
  reg [STAGES*3-1:0] pop_q;

  wire [5:0] control_in = {west_running, west_prior_enable, west_mod, west_epoch};
  wire [2:0] pop_in     = {west_pop_valid, west_pop_epoch};

  always @(posedge clk) begin
    if (rst) begin
      control_q <= {STAGES*6{1'b0}};
      pop_q     <= {STAGES*3{1'b0}};
    end else begin
      control_q <= {control_q[STAGES*6-7:0], control_in};
      pop_q     <= {pop_q[STAGES*3-4:0], pop_in};
    end
  end

  assign {east_running, east_prior_enable, east_mod, east_epoch} = control_q[STAGES*6-1 -: 6];
  assign {east_pop_valid, east_pop_epoch}                        = pop_q[STAGES*3-1 -: 3];

endmodule
