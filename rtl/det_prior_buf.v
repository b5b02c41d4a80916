// Prior FIFO of 256 records of layers 2 to 4 on one rebank pair.
module det_prior_buf (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        flush,

  // RECORDS FROM THE TRANSPORT
  input  wire        record_valid,
  input  wire [1:0]  record_epoch,
  input  wire [95:0] record_data,

  // ELEMENT READ
  input  wire        pop,              // accepted element with priors enabled
  output wire [95:0] read_record,      // read data register, valid three cycles after pop
  output wire        available,

  // EPOCH AND POP RETURN
  output reg  [1:0]  epoch,
  output reg         pop_return,
  output reg  [1:0]  pop_return_epoch
);

  reg [7:0]  write_pointer;
  reg [7:0]  read_pointer;
  reg [8:0]  count;
  reg        pending_lo;
  reg        pending_hi;
  reg [95:0] record_hold;

  // EPOCH
  always @(posedge clk) begin
    if (rst)
      epoch <= 2'd0;
    else if (flush)
      epoch <= epoch + 2'd1;
  end

  // RECORD INTAKE
  // Records arrive at least four cycles apart. Each is written as two 64-bit
  // halves around at most one element read.
  wire take = record_valid & (record_epoch == epoch) & ~flush;

  wire hold_clk;

  det_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    record_hold <= record_data;
  end

  wire write_lo = ~pop & pending_lo;
  wire write_hi = ~pop & ~pending_lo & pending_hi;

  always @(posedge clk) begin
    if (rst | flush) begin
      pending_lo <= 1'b0;
      pending_hi <= 1'b0;
    end else if (take) begin
      pending_lo <= 1'b1;
      pending_hi <= 1'b1;
    end else begin
      if (write_lo)
        pending_lo <= 1'b0;
      if (write_hi)
        pending_hi <= 1'b0;
    end
  end

  // POINTERS
  always @(posedge clk) begin
    if (rst | flush) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      count         <= 9'd0;
    end else begin
      if (write_hi)
        write_pointer <= write_pointer + 8'd1;
      if (pop)
        read_pointer <= read_pointer + 8'd1;
      count <= count + {8'd0, write_hi} - {8'd0, pop};
    end
  end

  assign available = count != 9'd0;

  // MACRO INPUT REGISTERS
  reg        ce_q;
  reg        we_lo_q;
  reg        we_hi_q;
  reg [7:0]  address_q;
  reg [63:0] data_q;

  wire access = pop | write_lo | write_hi;
  wire input_clk;

  det_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    address_q <= pop ? read_pointer : write_pointer;
    data_q    <= write_lo ? record_hold[63:0] : {32'd0, record_hold[95:64]};
  end

  always @(posedge clk) begin
    if (rst) begin
      ce_q    <= 1'b0;
      we_lo_q <= 1'b0;
      we_hi_q <= 1'b0;
    end else begin
      ce_q    <= access;
      we_lo_q <= write_lo;
      we_hi_q <= write_hi;
    end
  end

  wire [127:0] read_word;

  det_ram_256x128 u_ram (
    .clk     (clk),
    .ce      (ce_q),
    .we_lo   (we_lo_q),
    .we_hi   (we_hi_q),
    .addr    (address_q),
    .wdata   (data_q),
    .rdata_q (read_word)
  );

  assign read_record = read_word[95:0];

  wire [31:0] unused_read_upper = read_word[127:96];

  // POP RETURN
  always @(posedge clk) begin
    if (rst) begin
      pop_return       <= 1'b0;
      pop_return_epoch <= 2'd0;
    end else begin
      pop_return       <= pop & ~flush;
      pop_return_epoch <= epoch;
    end
  end

endmodule
