// Pipelined reciprocal floor(2^20 / den) by non-restoring division, two quotient bits a stage.
module det_recip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [11:0] den,           // 128 to 4095
  output wire [13:0] quotient
);

  localparam STAGES = 7;

  // Non-restoring division as in "Implementation of high-speed fixed-point dividers on FPGA",
  // section 2. The quotient is below 2^14, so the partial remainder starts at 2^20 >> 14 = 64
  // and every later dividend bit is 0. Stage s holds 2(s+1) quotient bits, packed from bit s(s+1).
  wire [13*(STAGES-1)-1:0]    remainder_chain;
  wire [12*(STAGES-1)-1:0]    divisor_chain;
  wire [STAGES*(STAGES+1)-1:0] quotient_chain;
  wire [STAGES-2:0]           valid_chain;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : stage_g

      // STAGE INPUTS
      wire [12:0] remainder_in;
      wire [11:0] divisor_in;
      wire        valid_in;

      if (stage == 0) begin : first_g
        assign remainder_in = 13'd64;
        assign divisor_in = den;
        assign valid_in = in_valid;
      end else begin : next_g
        assign remainder_in = remainder_chain[13*(stage-1) +: 13];
        assign divisor_in = divisor_chain[12*(stage-1) +: 12];
        assign valid_in = valid_chain[stage-1];
      end

      // TWO ITERATIONS
      // Each step adds or subtracts the divisor by the sign of the remainder, so one adder
      // with an inverted operand and carry-in serves both.
      wire [13:0] divisor_wide = {2'b00, divisor_in};
      wire        first_subtract = ~remainder_in[12];
      wire [13:0] first_doubled = {remainder_in, 1'b0};
      wire [13:0] first_operand = first_subtract ? ~divisor_wide : divisor_wide;
      wire [13:0] first_sum = first_doubled + first_operand + {13'd0, first_subtract};
      wire        first_bit = ~first_sum[13];

      wire [13:0] second_doubled = {first_sum[12:0], 1'b0};
      wire [13:0] second_operand = first_bit ? ~divisor_wide : divisor_wide;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [13:0] second_sum = second_doubled + second_operand + {13'd0, first_bit};   // last stage keeps the sign only
      /* verilator lint_on UNUSEDSIGNAL */
      wire        second_bit = ~second_sum[13];

      // STAGE REGISTERS
      wire gated_clk;

      det_clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_in),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      reg [2*stage+1:0] quotient_q;

      if (stage == 0) begin : lead_bits_g
        always @(posedge gated_clk) begin
          quotient_q <= {first_bit, second_bit};
        end
      end else begin : more_bits_g
        always @(posedge gated_clk) begin
          quotient_q <= {quotient_chain[(stage-1)*stage +: 2*stage], first_bit, second_bit};
        end
      end

      assign quotient_chain[stage*(stage+1) +: 2*stage+2] = quotient_q;

      // The last stage keeps the quotient only, since no remainder correction is needed.
      if (stage < STAGES - 1) begin : carry_g
        reg        valid_q;
        reg [12:0] remainder_q;
        reg [11:0] divisor_q;

        always @(posedge clk) begin
          if (!rst_n)
            valid_q <= 1'b0;
          else
            valid_q <= valid_in;
        end

        always @(posedge gated_clk) begin
          remainder_q <= second_sum[12:0];
          divisor_q <= divisor_in;
        end

        assign valid_chain[stage] = valid_q;
        assign remainder_chain[13*stage +: 13] = remainder_q;
        assign divisor_chain[12*stage +: 12] = divisor_q;
      end

    end
  endgenerate

  assign quotient = quotient_chain[(STAGES-1)*STAGES +: 14];

endmodule
