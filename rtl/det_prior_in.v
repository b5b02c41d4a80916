// Prior port at the east edge, with credits and LLR to mean and variance conversion.
module det_prior_in (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // PORT
  input  wire        prior_valid,
  output wire        prior_ready,
  input  wire [95:0] prior_data,

  // CONTROL FROM THE WEST, DELAYED
  input  wire        east_running,
  input  wire        east_prior_enable,
  input  wire [1:0]  east_mod,
  input  wire [1:0]  east_epoch,
  input  wire        pop_valid,
  input  wire [1:0]  pop_epoch,

  // CONVERTED RECORD
  output reg         record_valid,
  output reg  [1:0]  record_epoch,
  output reg  [95:0] record_data      // layer 4 95:64, layer 3 63:32, layer 2 31:0
);

  reg        ready_q;
  reg        open_q;
  reg        open_d1;
  reg        valid_q;
  reg [95:0] data_q;
  reg        second_beat;
  reg [2:0]  phase;
  reg [1:0]  epoch_seen;
  reg [8:0]  credits;

  // EPOCH
  // A new epoch means the west has flushed. Everything converted here before
  // it is dropped at the west by its tag.
  wire flush = east_epoch != epoch_seen;

  always @(posedge clk) begin
    if (rst)
      epoch_seen <= 2'd0;
    else
      epoch_seen <= east_epoch;
  end

  // PORT REGISTERS
  wire port_clk;

  det_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    data_q <= prior_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      open_d1 <= 1'b0;
    end else begin
      valid_q <= prior_valid;
      open_d1 <= open_q;
    end
  end

  wire take     = valid_q & open_d1 & ~flush;
  wire complete = take & second_beat;

  always @(posedge clk) begin
    if (rst | flush)
      second_beat <= 1'b0;
    else if (take)
      second_beat <= ~second_beat;
  end

  // CREDITS
  // One credit is one free prior buffer word, counting records in the
  // converter and in transit as used.
  wire       pop_match    = pop_valid & (pop_epoch == east_epoch);
  wire [8:0] credits_next = credits + {8'd0, pop_match} - {8'd0, complete};

  always @(posedge clk) begin
    if (rst | flush)
      credits <= 9'd256;
    else
      credits <= credits_next;
  end

  // READY
  // Beats are taken in the first two cycles of every eight, which leaves the
  // converter six cycles for the three layers of an element. Two credits are
  // kept because the beat of the current cycle is not yet known.
  wire [2:0] phase_next = phase + 3'd1;
  wire       open_next  = east_running & east_prior_enable & ~flush & (credits_next >= 9'd2) & (phase_next[2:1] == 2'b00);
  wire       ready_next = ~east_running | open_next;

  always @(posedge clk) begin
    if (rst) begin
      phase   <= 3'd0;
      ready_q <= 1'b1;
      open_q  <= 1'b0;
    end else begin
      phase   <= phase_next;
      ready_q <= ready_next;
      open_q  <= open_next;
    end
  end

  assign prior_ready = ready_q & ~rst;

  // CONVERSION
  // Beat 1 starts six passes of the converter, the I and Q dimensions of
  // layers 2, 3 and 4. The layer 2 LLRs of beat 0 are kept until then,
  // because beat 0 of the next element may follow beat 1 at once.
  localparam [1:0] LAYER2 = 2'd0;
  localparam [1:0] LAYER3 = 2'd1;
  localparam [1:0] LAYER4 = 2'd2;

  reg [47:0]  layer2_llrs;
  reg [143:0] job_llrs;          // layers 2, 3 and 4
  reg [5:0]   pass;              // one-hot, I and Q of layer 2 first

  wire first_beat_taken = take & ~second_beat;

  wire beat0_clk;
  wire job_clk;

  det_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (first_beat_taken),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  det_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always @(posedge beat0_clk) begin
    layer2_llrs <= data_q[95:48];
  end

  always @(posedge job_clk) begin
    job_llrs <= {data_q[95:48], data_q[47:0], layer2_llrs};
  end

  always @(posedge clk) begin
    if (rst | flush)
      pass <= 6'd0;
    else
      pass <= {pass[4:0], complete};
  end

  wire        pass_valid  = |pass;
  wire        pass_second = pass[1] | pass[3] | pass[5];
  wire [1:0]  pass_layer  = (pass[0] | pass[1]) ? LAYER2 : (pass[2] | pass[3]) ? LAYER3 : LAYER4;
  wire [47:0] pass_llrs   = (pass[0] | pass[1]) ? job_llrs[47:0] :
                            (pass[2] | pass[3]) ? job_llrs[95:48] :
                            job_llrs[143:96];

  wire        converted_valid;
  wire [1:0]  converted_layer;
  wire [31:0] converted_record;

  det_prior_conv u_conv (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .flush      (flush),
    .mod        (east_mod),
    .in_valid   (pass_valid),
    .in_second  (pass_second),
    .in_tag     (pass_layer),
    .in_llrs    (pass_llrs),
    .out_valid  (converted_valid),
    .out_tag    (converted_layer),
    .out_record (converted_record)
  );

  // RECORD ASSEMBLY
  reg [31:0] layer2_record;
  reg [31:0] layer3_record;

  wire layer2_done = converted_valid & (converted_layer == LAYER2);
  wire layer3_done = converted_valid & (converted_layer == LAYER3);
  wire record_done = converted_valid & (converted_layer == LAYER4);

  wire layer2_clk;
  wire layer3_clk;
  wire record_clk;

  det_clock_gate u_layer2_gate (
    .clk         (clk),
    .enable      (layer2_done),
    .test_enable (scan_en),
    .gated_clk   (layer2_clk)
  );

  det_clock_gate u_layer3_gate (
    .clk         (clk),
    .enable      (layer3_done),
    .test_enable (scan_en),
    .gated_clk   (layer3_clk)
  );

  det_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge layer2_clk) begin
    layer2_record <= converted_record;
  end

  always @(posedge layer3_clk) begin
    layer3_record <= converted_record;
  end

  always @(posedge record_clk) begin
    record_data  <= {converted_record, layer3_record, layer2_record};
    record_epoch <= east_epoch;
  end

  always @(posedge clk) begin
    if (rst | flush)
      record_valid <= 1'b0;
    else
      record_valid <= record_done;
  end

endmodule
