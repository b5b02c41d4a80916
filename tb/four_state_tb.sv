// Four-state bench of det_top: no control output is unknown once both resets have been released.
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_APB_CYCLES = 10;
  localparam int IDLE_CYCLES      = 300;     // det_clk cycles with every input idle
  localparam int BUNDLE_SETTLE    = 40;      // last bundle write beat to the sample
  localparam int LLR_WAIT_CYCLES  = 300;
  localparam int OUTPUTS          = 11;

  // PORTS
  logic        det_clk = 1'b0;
  logic        det_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  wire         smp_ready;
  logic [95:0] smp_data = '0;
  logic        smp_sos = 1'b0;
  logic        smp_slot = 1'b0;
  logic [6:0]  smp_bundle = '0;
  logic        bw_valid = 1'b0;
  wire         bw_ready;
  logic [3:0]  bw_lane = '0;
  logic        bw_slot = 1'b0;
  logic [6:0]  bw_bundle = '0;
  logic [63:0] bw_data = '0;
  logic        prior_valid = 1'b0;
  wire         prior_ready;
  logic [95:0] prior_data = '0;
  wire         llr_valid;
  logic        llr_ready = 1'b1;
  wire  [95:0] llr_data;
  wire         llr_last;
  wire         llr_sos;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire  [20:0] scan_out;

  det_top dut (.*);

  // CLOCKS
  // apb_clk starts at an offset that is not a multiple of the det_clk period.
  always #0.4715 det_clk = ~det_clk;

  initial begin
    #3.3;
    forever #5 apb_clk = ~apb_clk;
  end

  // OUTPUT WATCH
  // A control output is checked whenever it changes, and once when the
  // checks are armed. A data output is sampled at the falling edge of
  // det_clk while its valid is high, which keeps the check clear of
  // zero-delay ordering between the valid and data nets of a netlist.
  bit      armed = 1'b0;
  string   names [OUTPUTS];
  int      unknowns [OUTPUTS];
  int      checks [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string   first_value [OUTPUTS];

  task automatic seen(input int index, input logic unknown, input string value);
    if (!armed)
      return;
    checks[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
        first_value[index] = value;
      end
      unknowns[index]++;
    end
  endtask

  always @(armed or smp_ready)   seen(0, $isunknown(smp_ready), $sformatf("%b", smp_ready));
  always @(armed or bw_ready)    seen(1, $isunknown(bw_ready), $sformatf("%b", bw_ready));
  always @(armed or prior_ready) seen(2, $isunknown(prior_ready), $sformatf("%b", prior_ready));
  always @(armed or llr_valid)   seen(3, $isunknown(llr_valid), $sformatf("%b", llr_valid));
  always @(armed or apb_pready)  seen(4, $isunknown(apb_pready), $sformatf("%b", apb_pready));
  always @(armed or apb_pslverr) seen(5, $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
  always @(armed or apb_prdata)  seen(6, $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
  always @(armed or scan_out)    seen(7, $isunknown(scan_out), $sformatf("%h", scan_out));

  always @(negedge det_clk)
    if (llr_valid === 1'b1) begin
      seen(8, $isunknown(llr_data), $sformatf("%h", llr_data));
      seen(9, $isunknown(llr_last), $sformatf("%b", llr_last));
      seen(10, $isunknown(llr_sos), $sformatf("%b", llr_sos));
    end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    names = '{"smp_ready", "bw_ready", "prior_ready", "llr_valid", "apb_pready", "apb_pslverr",
              "apb_prdata", "scan_out", "llr_data", "llr_last", "llr_sos"};
  end

  // STIMULUS HELPERS
  logic [31:0] random_state = 32'h6d2b79f5;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (apb_pready !== 1'b1 && waits >= 16)
      $display("NOTE APB access to 0x%02h saw no pready", address);
  endtask

  // SEQUENCE
  int llr_beats = 0;
  int accepted = 0;

  always @(posedge det_clk)
    if (armed && llr_valid === 1'b1 && llr_ready)
      llr_beats++;

  initial begin
    logic [31:0] read_data;
    logic        error;
    int          waited;

    // Both resets are low from the start, det_rst_n is released first.
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    @(negedge det_clk);
    det_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    #2;
    apb_rst_n = 1'b1;
    armed = 1'b1;

    repeat (IDLE_CYCLES) @(posedge det_clk);

    // ENABLE, then STATUS until RUNNING reads 1.
    apb_access(1'b1, 8'h00, 32'h1, read_data, error);
    waited = 0;
    do begin
      apb_access(1'b0, 8'h0c, 32'h0, read_data, error);
      waited++;
    end while (read_data[1] !== 1'b1 && waited < 8);
    $display("NOTE STATUS reads 0x%08h after %0d reads, error %b", read_data, waited, error);

    // One bundle word, slot 0 and bundle 0, then one sample that reads it.
    for (int lane = 0; lane < 10; lane++) begin
      @(negedge det_clk);
      bw_valid = 1'b1;
      bw_lane = 4'(lane);
      bw_data = {random_word(), random_word()};
      waited = 0;
      do begin
        @(posedge det_clk);
        waited++;
      end while (bw_ready !== 1'b1 && waited < 100);
    end
    @(negedge det_clk);
    bw_valid = 1'b0;
    repeat (BUNDLE_SETTLE) @(posedge det_clk);

    @(negedge det_clk);
    smp_valid = 1'b1;
    smp_sos = 1'b1;
    smp_data = {random_word(), random_word(), random_word()};
    waited = 0;
    do begin
      @(posedge det_clk);
      waited++;
    end while (smp_ready !== 1'b1 && waited < 100);
    if (smp_ready === 1'b1)
      accepted = 1;
    @(negedge det_clk);
    smp_valid = 1'b0;
    smp_sos = 1'b0;

    waited = 0;
    while (llr_beats < 2 && waited < LLR_WAIT_CYCLES) begin
      @(posedge det_clk);
      waited++;
    end
    repeat (20) @(posedge det_clk);
    report();
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL watchdog at %0t", $realtime);
    report();
    $finish;
  end

  // REPORT
  // A data output counts as checked only if its valid was seen high.
  task automatic report();
    int passed = 0;
    int failed = 0;
    $display("NOTE sample accepted %0d, LLR beats %0d", accepted, llr_beats);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknowns[i] != 0) begin
        $display("%-12s FAIL unknown in %0d of %0d checks, first at %0t as %0s",
                 names[i], unknowns[i], checks[i], first_unknown[i], first_value[i]);
        failed++;
      end else if (checks[i] == 0) begin
        $display("%-12s FAIL never checked, its valid was never high", names[i]);
        failed++;
      end else begin
        $display("%-12s PASS %0d checks", names[i], checks[i]);
        passed++;
      end
    end
    if (accepted == 0 || llr_beats < 2) begin
      $display("sequence     FAIL the sample or its two LLR beats did not pass");
      failed++;
    end
    $display("four_state: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
