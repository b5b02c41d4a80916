// LLR buffer and the two-beat LLR port.
module det_llr_out #(
  parameter LLR_DEPTH = 13
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // MERGE WRITE
  input  wire        write_valid,
  input  wire [1:0]  write_layer,     // layer minus 1
  input  wire [47:0] write_llrs,
  input  wire        write_sos,       // taken with layer 1
  input  wire        beat0_done,
  input  wire        element_done,

  // PORT
  output wire        llr_valid,
  input  wire        llr_ready,
  output reg  [95:0] llr_data,
  output reg         llr_last,
  output reg         llr_sos,

  output wire        llr_done,        // second beat of an element taken in the cycle before
  output reg  [31:0] llr_element_count
);

  localparam [4:0] LAST = LLR_DEPTH[4:0] - 5'd1;

  reg [4:0] write_entry;

  // ENTRIES
  // Each layer field of an entry has its own clock gate, so the merge writes
  // one 48-bit field a cycle without a load mux.
  wire [192*LLR_DEPTH-1:0] entry_data;
  wire [LLR_DEPTH-1:0]     entry_sos;
  reg  [LLR_DEPTH-1:0]     beat0_ready;
  reg  [LLR_DEPTH-1:0]     beat1_ready;

  genvar e;
  genvar f;
  generate
    for (e = 0; e < LLR_DEPTH; e = e + 1) begin : g_entry
      localparam [4:0] ENTRY = e;

      wire selected = write_valid & (write_entry == ENTRY);

      for (f = 0; f < 4; f = f + 1) begin : g_field
        localparam [1:0] FIELD = f;

        wire       field_clk;
        reg [47:0] field;

        det_clock_gate u_gate (
          .clk         (clk),
          .enable      (selected & (write_layer == FIELD)),
          .test_enable (scan_en),
          .gated_clk   (field_clk)
        );

        always @(posedge field_clk) begin
          field <= write_llrs;
        end

        assign entry_data[192*e + 48*f +: 48] = field;

        if (f == 0) begin : g_sos
          reg sos;

          always @(posedge field_clk) begin
            sos <= write_sos;
          end

          assign entry_sos[e] = sos;
        end
      end
    end
  endgenerate

  // ENTRY STATE
  // A beat's ready flag clears when the beat is loaded into the port register,
  // so a wrapped read pointer never presents an old element again.
  reg        out_valid;
  reg  [4:0] read_entry;
  reg        read_beat;

  wire taken = out_valid & llr_ready;
  wire load;

  integer k;

  always @(posedge clk) begin
    if (rst) begin
      beat0_ready <= {LLR_DEPTH{1'b0}};
      beat1_ready <= {LLR_DEPTH{1'b0}};
      write_entry <= 5'd0;
    end else begin
      for (k = 0; k < LLR_DEPTH; k = k + 1) begin
        if (beat0_done && write_entry == k[4:0])
          beat0_ready[k] <= 1'b1;
        if (element_done && write_entry == k[4:0])
          beat1_ready[k] <= 1'b1;
        if (load && read_entry == k[4:0] && !read_beat)
          beat0_ready[k] <= 1'b0;
        if (load && read_entry == k[4:0] && read_beat)
          beat1_ready[k] <= 1'b0;
      end
      if (element_done)
        write_entry <= (write_entry == LAST) ? 5'd0 : write_entry + 5'd1;
    end
  end

  // PORT
  // The port flops are the output register itself. llr_ready drives only their
  // load enable, so the two beats of an element can leave in consecutive cycles.
  reg [191:0] read_data;
  reg         read_sos;
  reg         read_available;

  integer n;

  always @(*) begin
    read_data      = 192'd0;
    read_sos       = 1'b0;
    read_available = 1'b0;
    for (n = 0; n < LLR_DEPTH; n = n + 1) begin
      if (read_entry == n[4:0]) begin
        read_data      = entry_data[192*n +: 192];
        read_sos       = entry_sos[n];
        read_available = read_beat ? beat1_ready[n] : beat0_ready[n];
      end
    end
  end

  assign load = read_available & (~out_valid | llr_ready);

  wire out_clk;

  det_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    llr_data <= read_beat ? read_data[191:96] : read_data[95:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      read_entry <= 5'd0;
      read_beat  <= 1'b0;
      llr_last   <= 1'b0;
      llr_sos    <= 1'b0;
    end else begin
      if (load) begin
        llr_last <= read_beat;
        llr_sos  <= read_sos;
      end
      if (load)
        out_valid <= 1'b1;
      else if (taken)
        out_valid <= 1'b0;
      if (load)
        read_beat <= ~read_beat;
      if (load && read_beat)
        read_entry <= (read_entry == LAST) ? 5'd0 : read_entry + 5'd1;
    end
  end

  // The taken second beat is registered once, so that llr_ready reaches only
  // flops beside its pin and not the credit logic in the west.
  reg element_taken;

  always @(posedge clk) begin
    if (rst)
      element_taken <= 1'b0;
    else
      element_taken <= taken & llr_last;
  end

  assign llr_valid = out_valid & ~rst;
  assign llr_done  = element_taken;

  // COUNTER
  always @(posedge clk) begin
    if (rst)
      llr_element_count <= 32'd0;
    else if (element_taken)
      llr_element_count <= llr_element_count + 32'd1;
  end

endmodule
