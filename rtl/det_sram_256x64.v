// Wrapper of one 256x64 single-port SRAM macro with its read-data register.
module det_sram_256x64 (
  input  wire        clk,
  input  wire        ce,        // from a register beside the macro
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output reg  [63:0] rdata_q    // read word, registered at the edge after the read
);

  wire [63:0] rdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  always @(posedge clk) begin
    rdata_q <= rdata;
  end

endmodule
