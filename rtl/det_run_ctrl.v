// Run state and configuration snapshot on det_clk.
module det_run_ctrl (
  input  wire       clk,
  input  wire       rst,
  input  wire       enable_sync,     // ENABLE after det_sync
  input  wire       idle,
  input  wire [4:0] config_raw,      // CONFIG on apb_clk, stable while ENABLE is 1
  input  wire [4:0] clip_raw,
  output reg        running,
  output wire       running_next,
  output wire       flush,           // cycle after running falls
  output reg  [1:0] cfg_layers,
  output reg  [1:0] cfg_mod,
  output reg        cfg_prior_enable,
  output reg  [4:0] cfg_clip
);

  reg seen_low;
  reg rst_d1;
  reg running_d1;

  // seen_low clears in the first cycle of the region reset and sets on any low
  // enable_sync, in reset as well, so that ENABLE set again before the reset
  // ends still starts the block, while a reset with ENABLE left at 1 does not.
  wire reset_first = rst & ~rst_d1;

  wire load = ~running & enable_sync & idle & seen_low;

  assign running_next = load | (running & enable_sync);

  // RUN STATE
  always @(posedge clk) begin
    rst_d1 <= rst;
    if (!enable_sync)
      seen_low <= 1'b1;
    else if (reset_first)
      seen_low <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      running_d1 <= 1'b0;
    end else begin
      running    <= running_next;
      running_d1 <= running;
    end
  end

  // The prior buffer is flushed one cycle after the fall, so that the pop of
  // an element accepted in the last open slot still reads its own record.
  assign flush = running_d1 & ~running;

  // SNAPSHOT
  always @(posedge clk) begin
    if (rst) begin
      cfg_layers       <= 2'd0;
      cfg_mod          <= 2'd0;
      cfg_prior_enable <= 1'b0;
      cfg_clip         <= 5'd31;
    end else if (load) begin
      cfg_layers       <= config_raw[1:0];
      cfg_mod          <= config_raw[3:2];
      cfg_prior_enable <= config_raw[4];
      cfg_clip         <= clip_raw;
    end
  end

endmodule
