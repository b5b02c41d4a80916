// Branch store of layer filters and Gram terms on two rebank pairs (four 256x64 macros).
module det_branch_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         read_en,
  input  wire [7:0]   read_addr,
  input  wire         write_en,
  input  wire [1:0]   write_lane,      // 0 to 3 hold bundle lanes 6 to 9
  input  wire [7:0]   write_addr,
  input  wire [63:0]  write_data,
  output wire [255:0] read_data        // registered, two cycles after read_en
);

  // Pair 0 holds lanes 6 (low macro) and 7, pair 1 holds lanes 8 and 9. The registers in front
  // of each pair are placed beside it. A read wins over a write in the same cycle, although
  // det_top never issues both.
  genvar pair;
  generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : pair_g
      wire write_pair = write_en & (write_lane[1] == pair) & ~read_en;

      // MACRO CONTROL
      reg ce_q;
      reg we_lo_q;
      reg we_hi_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          ce_q <= 1'b0;
          we_lo_q <= 1'b0;
          we_hi_q <= 1'b0;
        end else begin
          ce_q <= read_en | write_pair;
          we_lo_q <= write_pair & ~write_lane[0];
          we_hi_q <= write_pair & write_lane[0];
        end
      end

      // MACRO ADDRESS AND DATA
      wire [71:0] access_q;

      det_stage_reg #(.WIDTH(72)) u_access (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (read_en | write_pair),
        .d       ({write_data, read_en ? read_addr : write_addr}),
        .q       (access_q)
      );

      det_ram_256x128 u_ram (
        .clk     (clk),
        .ce      (ce_q),
        .we_lo   (we_lo_q),
        .we_hi   (we_hi_q),
        .addr    (access_q[7:0]),
        .wdata   (access_q[71:8]),
        .rdata_q (read_data[128*pair +: 128])
      );
    end
  endgenerate

endmodule
