// Check bench of the counter copy in det_apb_regs across a det_clk reset.
`timescale 1ns/1ps

module copy_xfer_tb;

  localparam int  PHASES           = 10;
  localparam real APB_PERIOD_NS    = 10.0;
  localparam real FIRST_OFFSET_NS  = 0.25;
  localparam int  DET_RESET_CYCLES = 4;       // minimum det_rst_n length
  localparam int  TRAFFIC_CYCLES   = 150;     // det_clk cycles with smp_valid high before the reset
  localparam int  COUNTER_SETTLE   = 16;      // apb_clk cycles for a counter copy to settle
  localparam int  STATUS_POLLS     = 20;

  localparam logic [7:0] ADDR_ENABLE       = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h0C;
  localparam logic [7:0] ADDR_ELEMENTS     = 8'h10;
  localparam logic [7:0] ADDR_LLR_ELEMENTS = 8'h14;
  localparam logic [7:0] ADDR_STALLS       = 8'h18;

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

  // COPY WATCH
  // det_copy may change only at a det_clk edge at which answer changes. Both are sampled at
  // the falling edge, so two samples in a row span exactly one rising edge.
  bit          watching = 1'b0;
  int          phase = 0;
  logic [95:0] copy_last;
  logic        answer_last;
  int          changes [PHASES];
  realtime     first_change [PHASES];
  logic [95:0] change_from [PHASES];
  logic [95:0] change_to [PHASES];
  int          exposed [PHASES];    // falling edges in reset with request_sync unlike answer
  realtime     last_rise;

  always @(posedge det_clk)
    last_rise = $realtime;

  always @(negedge det_clk) begin
    if (watching) begin
      if (dut.u_regs.det_copy !== copy_last && dut.u_regs.answer === answer_last) begin
        if (changes[phase] == 0) begin
          first_change[phase] = last_rise;
          change_from[phase] = copy_last;
          change_to[phase] = dut.u_regs.det_copy;
        end
        changes[phase]++;
      end
      if (dut.north_rst === 1'b1 && dut.u_regs.request_sync !== dut.u_regs.answer)
        exposed[phase]++;
    end
    copy_last = dut.u_regs.det_copy;
    answer_last = dut.u_regs.answer;
  end

  // STIMULUS HELPERS
  logic [31:0] random_state = 32'h2f6b_91c3;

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
    error = apb_pslverr !== 1'b0 || apb_pready !== 1'b1;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_bundle(output bit written);
    int waited;
    written = 1'b1;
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
      if (bw_ready !== 1'b1)
        written = 1'b0;
    end
    @(negedge det_clk);
    bw_valid = 1'b0;
  endtask

  // PHASE
  // ENABLE is cleared and set again after each det_clk reset, samples are offered until the
  // counters have moved, and det_rst_n falls at the phase's offset after the apb_clk edge at
  // which request rises. apb_clk then waits for the copy that request asks for, and the reset
  // clears answer while request_sync is 1.
  task automatic run_phase(input int index, output string result, output bit pass);
    real         offset;
    logic [31:0] read_data;
    logic        error;
    logic [95:0] counters;
    logic [95:0] copy_at_assertion;
    bit          pending;
    bit          written;
    bit          started;
    int          polls;
    string       problems;
    string       plural;
    logic [7:0]  counter_addresses [3];

    counter_addresses = '{ADDR_ELEMENTS, ADDR_LLR_ELEMENTS, ADDR_STALLS};
    offset = FIRST_OFFSET_NS + index * APB_PERIOD_NS / PHASES;
    problems = "";

    // Start and traffic
    for (int value = 0; value < 2; value++) begin
      apb_access(1'b1, ADDR_ENABLE, value, read_data, error);
      if (error)
        problems = {problems, $sformatf(", the write of %0d to ENABLE failed", value)};
    end
    started = 1'b0;
    for (polls = 0; polls < STATUS_POLLS && !started; polls++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error);
      started = read_data[1] === 1'b1;
    end
    if (!started)
      problems = {problems, ", RUNNING did not read 1"};
    write_bundle(written);
    if (!written)
      problems = {problems, ", a bundle write beat was not taken"};
    @(negedge det_clk);
    smp_valid = 1'b1;
    smp_sos = 1'b1;
    smp_data = {random_word(), random_word(), random_word()};
    repeat (TRAFFIC_CYCLES) @(posedge det_clk);

    // Reset at the offset
    @(posedge dut.u_regs.request);
    #(offset);
    pending = dut.u_regs.request !== dut.u_regs.answer_sync;
    counters = {dut.u_regs.det_stalls, dut.u_regs.det_llr_elements, dut.u_regs.det_elements};
    copy_at_assertion = dut.u_regs.det_copy;
    det_rst_n = 1'b0;
    smp_valid = 1'b0;
    repeat (DET_RESET_CYCLES) @(posedge det_clk);
    #0.1;
    det_rst_n = 1'b1;

    // The counters read 0 once the copy has settled
    repeat (COUNTER_SETTLE) @(posedge apb_clk);
    foreach (counter_addresses[i]) begin
      apb_access(1'b0, counter_addresses[i], 32'h0, read_data, error);
      if (read_data !== 32'h0 || error)
        problems = {problems, $sformatf(", counter 0x%02h reads 0x%08h after the reset", counter_addresses[i], read_data)};
    end

    // Exposure
    // The reset clears the counters, so a load during it changes det_copy only if the copy
    // held a nonzero value at the assertion.
    if (!pending)
      problems = {problems, ", no copy was pending at the assertion"};
    if ($isunknown(counters) || counters[31:0] == 0 || counters[63:32] == 0 || counters[95:64] == 0)
      problems = {problems, $sformatf(", a counter was 0 or unknown at the assertion (%0d, %0d, %0d)",
                                      counters[31:0], counters[63:32], counters[95:64])};
    if ($isunknown(copy_at_assertion) || copy_at_assertion == 0)
      problems = {problems, ", det_copy was 0 or unknown at the assertion"};
    if (exposed[index] == 0)
      problems = {problems, ", request_sync never differed from answer during the reset"};

    pass = changes[index] == 0 && problems == "";
    plural = changes[index] == 1 ? "" : "s";
    if (changes[index] > 0)
      result = $sformatf("phase_%0d FAIL offset %0.2f ns: det_copy changed at %0d det_clk edge%0s at which answer held, first at %0.3f ns (%h to %h)%0s",
                         index, offset, changes[index], plural, first_change[index],
                         change_from[index], change_to[index], problems);
    else if (problems != "")
      result = $sformatf("phase_%0d FAIL offset %0.2f ns: %s", index, offset, problems.substr(2, problems.len() - 1));
    else
      result = $sformatf("phase_%0d PASS offset %0.2f ns: det_copy held through %0d reset cycles with request_sync unlike answer, counters %0d, %0d, %0d at the assertion",
                         index, offset, exposed[index], counters[31:0], counters[63:32], counters[95:64]);
  endtask

  // SEQUENCE
  string results [PHASES];
  bit    passes [PHASES];
  int    finished = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    foreach (changes[i]) begin
      changes[i] = 0;
      exposed[i] = 0;
    end

    // Both resets from the start, det_rst_n released first
    repeat (10) @(posedge apb_clk);
    @(negedge det_clk);
    det_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    #2;
    apb_rst_n = 1'b1;
    repeat (COUNTER_SETTLE) @(posedge apb_clk);
    @(posedge det_clk);
    watching = 1'b1;

    for (int index = 0; index < PHASES; index++) begin
      phase = index;
      run_phase(index, results[index], passes[index]);
      $display("%s", results[index]);
      finished++;
    end
    report();
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL watchdog at %0t after %0d of %0d phases", $realtime, finished, PHASES);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int i = 0; i < finished; i++)
      if (passes[i])
        passed++;
    failed = PHASES - passed;
    $display("copy_xfer: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
