// Bundle store with one 384-bit word per bundle on three rebank pairs.
module det_bundle_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         read_enable,
  input  wire [7:0]   read_address,

  input  wire         write_enable,
  input  wire [2:0]   write_lane,      // 0 to 5, pair lane/2, half lane%2
  input  wire [7:0]   write_address,
  input  wire [63:0]  write_data,

  output wire [383:0] read_word        // read data register, valid three cycles after read_enable
);

  genvar p;
  generate
    for (p = 0; p < 3; p = p + 1) begin : g_pair
      localparam [1:0] PAIR = p;

      reg        ce_q;
      reg        we_lo_q;
      reg        we_hi_q;
      reg [7:0]  address_q;
      reg [63:0] data_q;
      wire       input_clk;

      // MACRO INPUT REGISTERS
      // One copy per pair, placed beside it. Reads take the port and a
      // colliding write is never presented.
      wire write_here = write_enable & (write_lane[2:1] == PAIR) & ~read_enable;
      wire access     = read_enable | write_here;

      det_clock_gate u_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
      );

      always @(posedge input_clk) begin
        address_q <= read_enable ? read_address : write_address;
        data_q    <= write_data;
      end

      always @(posedge clk) begin
        if (rst) begin
          ce_q    <= 1'b0;
          we_lo_q <= 1'b0;
          we_hi_q <= 1'b0;
        end else begin
          ce_q    <= access;
          we_lo_q <= write_here & ~write_lane[0];
          we_hi_q <= write_here & write_lane[0];
        end
      end

      det_ram_256x128 u_ram (
        .clk     (clk),
        .ce      (ce_q),
        .we_lo   (we_lo_q),
        .we_hi   (we_hi_q),
        .addr    (address_q),
        .wdata   (data_q),
        .rdata_q (read_word[128*p +: 128])
      );
    end
  endgenerate

endmodule
