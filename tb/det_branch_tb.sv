module det_branch_tb;

  // CASE RECORDS
  localparam bit [3:0] REC_CONFIG  = 4'h1;
  localparam bit [3:0] REC_STORE   = 4'h6;
  localparam bit [3:0] REC_ELEMENT = 4'h7;
  localparam bit [3:0] REC_END     = 4'hF;
  localparam int       CASE_WORDS  = 64;

  // TIMING
  localparam int RESET_CYCLES    = 4;
  localparam int RESULT_OFFSET   = 20;   // first beat on the pins to its layer-2 result on the pins
  localparam int LAYER_INTERVAL  = 12;
  localparam int ELEMENT_SPACING = 60;   // whole issue intervals, longer than an element's flight
  localparam int SCAN_CYCLES     = 1200;
  localparam int SCAN_FLUSH      = 200;  // cycles before the trace is recorded
  localparam int SCAN_PERCENT    = 30;   // share of window cycles with scan_en high
  localparam int MAX_FAILS       = 20;

  // PORTS
  reg          det_clk;
  reg          rst_n;
  reg          elem_valid;
  reg          elem_first;
  reg  [7:0]   elem_addr;
  reg  [255:0] elem_data;
  reg  [19:0]  cand_sym;
  reg  [15:0]  cand_metric;
  reg  [1:0]   cfg_layers;
  reg  [1:0]   cfg_mod;
  reg          store_we;
  reg  [1:0]   store_lane;
  reg  [7:0]   store_addr;
  reg  [63:0]  store_data;
  wire         res_valid;
  wire [95:0]  res_data;
  reg          scan_en;
  reg          test_mode;
  reg  [3:0]   scan_in;
  wire [3:0]   scan_out;

  det_branch dut (
    .det_clk     (det_clk),
    .rst_n       (rst_n),
    .elem_valid  (elem_valid),
    .elem_first  (elem_first),
    .elem_addr   (elem_addr),
    .elem_data   (elem_data),
    .cand_sym    (cand_sym),
    .cand_metric (cand_metric),
    .cfg_layers  (cfg_layers),
    .cfg_mod     (cfg_mod),
    .store_we    (store_we),
    .store_lane  (store_lane),
    .store_addr  (store_addr),
    .store_data  (store_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS
  string test_name;
  string case_dir;
  real   period_ns;
  real   det_high_ns;
  real   det_low_ns;
  real   watchdog_us;

  // FAILURE REPORTING
  int fail_count;
  bit finishing;

  function automatic void fail(input string message);
    if (finishing) return;
    fail_count = fail_count + 1;
    $display("BENCH FAIL %0.3f ns [%s]: %s", $realtime, test_name, message);
    if (fail_count >= MAX_FAILS) begin
      $display("BENCH FAIL: stopped after %0d failures", fail_count);
      finishing = 1'b1;
      $finish;
    end
  endfunction

  task automatic fail_and_end(input string message);
    fail(message);
    if (!finishing) begin
      $display("BENCH FAIL: %0d failures", fail_count);
      finishing = 1'b1;
      $finish;
    end
    wait (1'b0);
  endtask

  // CLOCK
  initial begin
    det_clk = 1'b0;
    #(0.2);
    forever begin
      det_clk = 1'b1;
      #(det_high_ns);
      det_clk = 1'b0;
      #(det_low_ns);
    end
  end

  longint cycle;

  always @(posedge det_clk)
    cycle <= cycle + 1;

  // Inputs change just after a rising edge, while every clock gate latch is closed.
  task automatic next_cycle();
    @(posedge det_clk);
    #(0.1);
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // CASE FILE
  typedef struct {
    logic [7:0]   addr;
    logic [19:0]  cand_sym;
    logic [15:0]  cand_metric;
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic [95:0]  result [3];
  } element_t;

  typedef struct {
    logic [1:0]  lane;
    logic [7:0]  addr;
    logic [63:0] data;
  } store_t;

  reg [1023:0] case_mem [0:CASE_WORDS-1];
  bit          config_seen;
  logic [3:0]  case_config;
  store_t      initial_writes [$];
  element_t    elements [$];
  store_t      colliding [int];   // by the element that it meets

  task automatic load_case(input string name);
    logic [1023:0] record;
    bit            seen_end;
    bit            pending;
    store_t        write;
    store_t        held;
    element_t      element;
    string         place;

    for (int i = 0; i < CASE_WORDS; i++)
      case_mem[i] = '0;
    $readmemh({case_dir, "/", name, ".mem"}, case_mem);

    seen_end = 1'b0;
    pending = 1'b0;
    for (int index = 0; index < CASE_WORDS && !seen_end; index++) begin
      record = case_mem[index];
      place = $sformatf("case %s record %0d", name, index);
      case (record[1023:1020])
        REC_CONFIG: begin
          if (record[1019:4] != '0) fail_and_end({place, ": malformed CONFIG"});
          config_seen = 1'b1;
          case_config = record[3:0];
        end
        REC_STORE: begin
          if (record[1019:81] != '0) fail_and_end({place, ": malformed STORE"});
          write.lane = record[73:72];
          write.addr = record[71:64];
          write.data = record[63:0];
          if (!record[80]) begin
            if (elements.size() > 0)
              fail_and_end({place, ": plain STORE after an element"});
            initial_writes.push_back(write);
          end else begin
            if (pending)
              fail_and_end({place, ": two colliding writes for one element"});
            held = write;
            pending = 1'b1;
          end
        end
        REC_ELEMENT: begin
          if (record[1019:844] != '0) fail_and_end({place, ": malformed ELEMENT"});
          element.addr = record[7:0];
          element.cand_sym = record[27:8];
          element.cand_metric = record[43:28];
          element.beat0 = record[299:44];
          element.beat1 = record[555:300];
          for (int k = 0; k < 3; k++)
            element.result[k] = record[556 + 96 * k +: 96];
          if (pending) colliding[elements.size()] = held;
          pending = 1'b0;
          elements.push_back(element);
        end
        REC_END: begin
          if (record[1019:0] != '0) fail_and_end({place, ": END has bits set"});
          seen_end = 1'b1;
        end
        default:
          fail_and_end({place, ": unknown record (file missing, short or not parsed)"});
      endcase
    end

    if (!seen_end) fail_and_end($sformatf("case %s: no END record", name));
    if (!config_seen) fail_and_end($sformatf("case %s: no CONFIG record", name));
    if (pending) fail_and_end($sformatf("case %s: colliding write after the last element", name));
    if (elements.size() < 2) fail_and_end($sformatf("case %s: fewer than two elements", name));
    $display("INFO case %s: %0d store writes, %0d elements, %0d of them with a colliding write",
             name, initial_writes.size(), elements.size(), colliding.num());
  endtask

  // RESULT CHECK
  // Every result beat is expected at a fixed cycle, and res_valid is low in every other cycle.
  typedef struct {
    longint      at;
    int          element;
    int          layer;
    logic [95:0] data;
  } expected_t;

  expected_t expected [$];
  bit        checks_armed;
  int        results_checked;

  always @(negedge det_clk) begin
    if (checks_armed && !finishing) begin
      if (res_data[95:80] !== 16'd0)
        fail($sformatf("res_data[95:80] is %h, not 0", res_data[95:80]));
      while (expected.size() > 0 && expected[0].at < cycle) begin
        fail($sformatf("element %0d layer %0d: no result at cycle %0d", expected[0].element, expected[0].layer,
                       expected[0].at));
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && expected[0].at == cycle) begin
        if (res_valid !== 1'b1)
          fail($sformatf("element %0d layer %0d: res_valid low at cycle %0d", expected[0].element,
                         expected[0].layer, cycle));
        else if (res_data !== expected[0].data)
          fail($sformatf("element %0d layer %0d: expected res_data %h, seen %h", expected[0].element,
                         expected[0].layer, expected[0].data, res_data));
        results_checked = results_checked + 1;
        void'(expected.pop_front());
      end else if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid %b at cycle %0d with no result due", res_valid, cycle));
      end
    end
  end

  // STIMULUS
  task automatic idle_pins();
    elem_valid = 1'b0;
    elem_first = 1'b0;
    store_we = 1'b0;
  endtask

  task automatic reset_branch();
    idle_pins();
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic write_store(input store_t write);
    store_we = 1'b1;
    store_lane = write.lane;
    store_addr = write.addr;
    store_data = write.data;
  endtask

  // Beat 0 goes on the pins together with the colliding write, if the element has one.
  task automatic issue(input int number, input bit with_write);
    element_t element;

    element = elements[number];
    for (int k = 0; k < 3; k++)
      expected.push_back('{at: cycle + RESULT_OFFSET + LAYER_INTERVAL * k, element: number, layer: k + 2,
                           data: element.result[k]});
    elem_valid = 1'b1;
    elem_first = 1'b1;
    elem_addr = element.addr;
    cand_sym = element.cand_sym;
    cand_metric = element.cand_metric;
    elem_data = element.beat0;
    if (with_write) write_store(colliding[number]);
    next_cycle();
    elem_first = 1'b0;
    elem_data = element.beat1;
    store_we = 1'b0;
    next_cycle();
    elem_valid = 1'b0;
    cycles(ELEMENT_SPACING - 2);
  endtask

  task automatic write_initial_words();
    foreach (initial_writes[i]) begin
      write_store(initial_writes[i]);
      next_cycle();
    end
    store_we = 1'b0;
    cycles(10);
  endtask

  // RUN: STORE COLLISION
  // A read has priority at the store macros, so a write that meets a read is lost. The later
  // elements read both addresses again and see only the words written at the start.
  task automatic run_store_collision();
    write_initial_words();
    for (int e = 0; e < elements.size(); e++)
      issue(e, colliding.exists(e));
    if (colliding.num() == 0) fail("the case has no colliding write");
  endtask

  // RUN: SCAN GATES
  // scan_en opens every clock gate, so every register loads at every edge with scan_en high and
  // holds without it, as no element is in flight. After enough scan edges the branch state
  // depends only on the inputs of the window, and two passes with different elements before the
  // same window must give the same res_data trace. scan_en is pulsed at random, as shift and
  // capture cycles alternate. Held high, it keeps data and phase selects in one alignment, in
  // which most shared-unit products see a zero operand.
  localparam int SCAN_PATTERNS = 3;
  localparam bit [31:0] SCAN_SEEDS [SCAN_PATTERNS] = '{32'hCC62_3A9B, 32'h1DD1_B379, 32'h0149_4E89};

  logic [95:0] scan_trace [2][SCAN_CYCLES - SCAN_FLUSH];
  int unsigned pattern_state;

  function automatic logic [31:0] pattern32();
    pattern_state = pattern_state ^ (pattern_state << 13);
    pattern_state = pattern_state ^ (pattern_state >> 17);
    pattern_state = pattern_state ^ (pattern_state << 5);
    return pattern_state;
  endfunction

  task automatic scan_window(input int pattern, input int pass);
    pattern_state = SCAN_SEEDS[pattern];
    test_mode = 1'b1;
    for (int i = 0; i < SCAN_CYCLES; i++) begin
      scan_en = (pattern32() % 100) < SCAN_PERCENT;
      elem_valid = pattern32() % 2;
      for (int word = 0; word < 8; word++)
        elem_data[32 * word +: 32] = pattern32();
      elem_addr = 8'(pattern32());
      cand_sym = 20'(pattern32());
      cand_metric = 16'(pattern32());
      scan_in = 4'(pattern32());
      next_cycle();
      if (i >= SCAN_FLUSH) scan_trace[pass][i - SCAN_FLUSH] = res_data;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    idle_pins();
    scan_in = '0;
    next_cycle();
  endtask

  task automatic run_scan_gates();
    int changes;
    int differences;

    write_initial_words();
    for (int pattern = 0; pattern < SCAN_PATTERNS; pattern++) begin
      for (int pass = 0; pass < 2; pass++) begin
        reset_branch();
        issue(pass == 0 ? 0 : elements.size() - 1, 1'b0);
        scan_window(pattern, pass);
      end

      changes = 0;
      differences = 0;
      for (int i = 0; i < SCAN_CYCLES - SCAN_FLUSH; i++) begin
        if (i > 0 && scan_trace[0][i] !== scan_trace[0][i - 1]) changes = changes + 1;
        if (scan_trace[0][i] !== scan_trace[1][i]) begin
          differences = differences + 1;
          if (differences <= 4)
            fail($sformatf("scan pattern %0d cycle %0d: res_data %h after the first element, %h after the last",
                           pattern, SCAN_FLUSH + i, scan_trace[0][i], scan_trace[1][i]));
        end
      end
      $display("INFO scan pattern %0d: res_data changed in %0d of %0d recorded cycles, %0d differ between passes",
               pattern, changes, SCAN_CYCLES - SCAN_FLUSH - 1, differences);
      if (changes == 0)
        fail($sformatf("scan pattern %0d: res_data held still, so the result gate never opened", pattern));
    end
  endtask

  // MAIN
  initial begin
    fail_count = 0;
    finishing = 1'b0;
    checks_armed = 1'b0;
    results_checked = 0;
    config_seen = 1'b0;
    cycle = 0;

    rst_n = 1'b0;
    elem_valid = 1'b0;
    elem_first = 1'b0;
    elem_addr = '0;
    elem_data = '0;
    cand_sym = '0;
    cand_metric = '0;
    cfg_layers = '0;
    cfg_mod = '0;
    store_we = 1'b0;
    store_lane = '0;
    store_addr = '0;
    store_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    det_high_ns = $floor(period_ns * 500.0) / 1000.0;
    det_low_ns = period_ns - det_high_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "store_collision";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 100.0;
    $display("INFO test %s, det_clk %0.3f ns", test_name, period_ns);
    load_case("branch_store");
    cfg_layers = case_config[1:0];
    cfg_mod = case_config[3:2];

    // Synchronous reset with the clock running
    cycles(2);
    reset_branch();
    checks_armed = 1'b1;

    case (test_name)
      "store_collision": run_store_collision();
      "scan_gates":      run_scan_gates();
      default:           fail_and_end($sformatf("unknown test %s", test_name));
    endcase

    cycles(ELEMENT_SPACING);
    if (expected.size() > 0)
      fail($sformatf("%0d results still due at the end of the run", expected.size()));
    $display("INFO %0d result beats checked", results_checked);
    if (results_checked == 0)
      fail("no result beat was checked");

    if (fail_count > 0)
      $display("BENCH FAIL: %0d failures", fail_count);
    else
      $display("BENCH PASS");
    finishing = 1'b1;
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    #(1.0);
    #(watchdog_us * 1000.0);
    fail_and_end($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
  end

endmodule
