// Rebank pair: one former 256x128 word on two 256x64 macros read in the same cycle.
module det_ram_256x128 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we_lo,     // one 64-bit half is written at a time
  input  wire         we_hi,
  input  wire [7:0]   addr,
  input  wire [63:0]  wdata,
  output wire [127:0] rdata_q
);

  det_sram_256x64 u_lo (
    .clk     (clk),
    .ce      (ce),
    .we      (we_lo),
    .addr    (addr),
    .wdata   (wdata),
    .rdata_q (rdata_q[63:0])
  );

  det_sram_256x64 u_hi (
    .clk     (clk),
    .ce      (ce),
    .we      (we_hi),
    .addr    (addr),
    .wdata   (wdata),
    .rdata_q (rdata_q[127:64])
  );

endmodule
