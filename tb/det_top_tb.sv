// Self-checking testbench of det_top, driven and checked at the ports from the reference cases.
module det_top_tb;

  // REGISTER MAP
  localparam bit [7:0] ADDR_ENABLE       = 8'h00;
  localparam bit [7:0] ADDR_CONFIG       = 8'h04;
  localparam bit [7:0] ADDR_CLIP         = 8'h08;
  localparam bit [7:0] ADDR_STATUS       = 8'h0C;
  localparam bit [7:0] ADDR_ELEMENTS     = 8'h10;
  localparam bit [7:0] ADDR_LLR_ELEMENTS = 8'h14;
  localparam bit [7:0] ADDR_STALLS       = 8'h18;
  localparam int       STATUS_IDLE       = 0;
  localparam int       STATUS_RUNNING    = 1;
  localparam int       CLIP_RESET        = 31;

  // CASE RECORDS
  localparam bit [3:0] REC_CONFIG = 4'h1;
  localparam bit [3:0] REC_BW     = 4'h2;
  localparam bit [3:0] REC_SMP    = 4'h3;
  localparam bit [3:0] REC_PRIOR  = 4'h4;
  localparam bit [3:0] REC_LLR    = 4'h5;
  localparam bit [3:0] REC_END    = 4'hF;
  localparam int       CASE_WORDS = 16384;
  localparam int       MAX_ELEMENTS = 4096;

  // TIMING
  localparam real APB_PERIOD_NS    = 10.0;
  localparam int  DET_RESET_CYCLES = 4;      // minimum det_rst_n length
  localparam int  APB_RESET_CYCLES = 4;      // minimum apb_rst_n length
  localparam int  ISSUE_INTERVAL   = 10;
  localparam int  APB_SYNC_EDGES   = 2;      // the apb_clk synchronizer holds the registers for two edges after release
  localparam int  REGION_RELEASE_EDGE = 5;   // last det_clk edge after release that clears a control register
  localparam int  BW_FIRST_EDGE    = 7;      // first edge after release that can take a bundle write beat
  localparam int  BW_FIRST_EDGE_TEST = 4;    // the same in test_mode, where only the branch stages count
  localparam int  MAX_FAILS        = 20;
  localparam int  COUNTER_SETTLE_CYCLES = 16;  // apb_clk cycles for a counter copy to settle
  localparam int  BUNDLE_SETTLE_CYCLES  = 40;  // det_clk cycles from the last bundle write to the first sample
  localparam int  SLOT_REUSE_CYCLES     = 13;  // last sample of a slot to its first rewrite beat
  localparam int  SAMPLE_AFTER_WRITE_CYCLES = 1;   // last write beat of a bundle to a sample that reads it
  localparam longint EDGE_NEVER         = 64'h7FFF_FFFF_FFFF_FFFF;

  // PORTS
  reg          det_clk;
  reg          det_rst_n;
  reg          smp_valid;
  wire         smp_ready;
  reg  [95:0]  smp_data;
  reg          smp_sos;
  reg          smp_slot;
  reg  [6:0]   smp_bundle;
  reg          bw_valid;
  wire         bw_ready;
  reg  [3:0]   bw_lane;
  reg          bw_slot;
  reg  [6:0]   bw_bundle;
  reg  [63:0]  bw_data;
  reg          prior_valid;
  wire         prior_ready;
  reg  [95:0]  prior_data;
  wire         llr_valid;
  reg          llr_ready;
  wire [95:0]  llr_data;
  wire         llr_last;
  wire         llr_sos;
  reg          apb_clk;
  reg          apb_rst_n;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [7:0]   apb_paddr;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          scan_en;
  reg          test_mode;
  reg  [20:0]  scan_in;
  wire [20:0]  scan_out;

  det_top dut (
    .det_clk     (det_clk),
    .det_rst_n   (det_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .smp_sos     (smp_sos),
    .smp_slot    (smp_slot),
    .smp_bundle  (smp_bundle),
    .bw_valid    (bw_valid),
    .bw_ready    (bw_ready),
    .bw_lane     (bw_lane),
    .bw_slot     (bw_slot),
    .bw_bundle   (bw_bundle),
    .bw_data     (bw_data),
    .prior_valid (prior_valid),
    .prior_ready (prior_ready),
    .prior_data  (prior_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .llr_sos     (llr_sos),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS
  string       test_name;
  string       case_name;
  string       case_file;
  string       case_dir;
  int unsigned seed;
  real         period_ns;
  real         det_high_ns;
  real         det_low_ns;
  real         watchdog_us;

  // RESULTS
  int fail_count;
  bit checks_armed;      // output checks start once the first reset has acted

  // CASE CONTENTS
  reg [127:0]   case_mem [0:CASE_WORDS-1];
  int           segment_count;
  bit [4:0]     segment_config [$];
  bit [4:0]     segment_clip [$];
  int           segment_bw_first [$];
  int           segment_bw_count [$];
  int           segment_smp_first [$];
  int           segment_smp_count [$];
  int           segment_prior_first [$];
  int           segment_prior_count [$];
  int           segment_llr_first [$];
  int           segment_llr_count [$];
  logic [127:0] bw_list [$];
  logic [127:0] smp_list [$];
  logic [127:0] prior_list [$];
  logic [127:0] llr_list [$];

  // SOURCE QUEUES
  typedef struct packed {
    int segment;
    int element;
    int position;    // place in the prior stream
    bit optional;    // may be taken either as an element or as a discarded beat
    bit discard;     // offered while stopped, never an element
  } smp_work_t;

  typedef struct packed {
    int element;     // place in the prior stream
    int beat;
    logic [95:0] data;
  } prior_work_t;

  typedef struct packed {
    int segment;
    int element;
    bit optional;
    bit seen;
    longint accept_cycle;
    longint stall_mark;
  } element_t;

  smp_work_t   smp_queue [$];
  prior_work_t prior_queue [$];
  logic [75:0] bw_queue [$];
  element_t    inflight [$];

  // DET_CLK SIDE STATE
  longint det_cycle;
  int     det_reset_edges;      // edges seen in the current det_rst_n assertion
  int     det_release_edges;    // edges seen since det_rst_n was released
  int     apb_release_edges;
  int     smp_wait;
  int     smp_gap_min;
  int     smp_gap_max;
  bit     smp_stop_request;
  bit     prior_stop_request;
  bit     late_priors;
  int     late_percent;
  longint prior_release [MAX_ELEMENTS];
  int     prior_stream_first;
  int     prior_beats_taken;
  int     llr_mode;             // 0 always ready, 1 long stalls, 2 random, 3 held low
  int     llr_phase_left;
  bit     llr_phase_ready;
  int     llr_phase_count;
  longint llr_stall_total;
  int     llr_beat;
  longint llr_first_beat_cycle;
  int     llr_gap_count;        // elements whose second beat came late with llr_ready high
  int     llr_beats_checked;
  int     elements_since_det_reset;
  int     llr_elements_since_det_reset;
  int     stalls_since_det_reset;
  int     discarded_samples;
  int     samples_accepted;
  longint last_accept_cycle;
  int     issue_phase;
  bit     running_window;       // RUNNING has been read and ENABLE not yet cleared
  bit     stopped_window;       // RUNNING has been read low and ENABLE not yet set
  bit     window_prior_enable;
  bit     stopped_ready_reported;
  bit     track_interval;
  bit     report_release_write;
  bit     offer_at_release;     // sample and prior beats queued during reset are offered at release
  int     interval_max;
  int     interval_min;
  int     interval_count;
  int     latency_max;
  int     latency_min;
  int     latency_count;
  int     latency_unclean;
  int     optional_dropped;
  realtime stream_start_time;
  realtime stream_end_time;
  int     sweep_first;          // first segment of the mode sweep case

  // LLR REFERENCE
  // The sink normally compares against the case. A reference run records what it sees and
  // checks only the flags, and a later run of the same elements is compared with that record.
  typedef enum int {REF_CASE, REF_RECORD, REF_RECORDED} reference_t;

  reference_t  llr_reference;
  logic [97:0] llr_recorded [int];      // by 2 element + beat
  int          recorded_differences;    // recorded beats unlike the case

  // BUNDLE WRITE PLACEMENT
  int     bw_gap_max;
  int     bw_wait;
  longint bw_offer_edge;        // the head beat is offered to be taken at this edge or later
  longint bw_expect_edge;       // the released beat must be taken at exactly this edge
  bit     bw_expect_sample;     // and the next sample one cycle after it
  longint smp_expect_edge;
  int     release_segment;      // accepting this sample releases the held beats
  int     release_element;
  int     release_delay;
  bit     release_sample;
  int     placements_checked;

  // RELEASE EDGES
  // The first edge after det_rst_n rises at which each port was ready or took a beat, -1 if none yet.
  int     first_smp_ready;
  int     first_prior_ready;
  int     first_bw_ready;
  int     first_llr_valid;
  int     first_smp_take;
  int     first_prior_take;
  int     first_bw_take;

  // APB SIDE STATE
  realtime apb_last_end;
  bit      apb_first_access;    // the access that follows a reset may wait
  int      apb_first_done_edge; // apb_clk edge after release that completed that access

  // RANDOM NUMBERS
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  // Values for idle port pins come from their own generator, so they leave the run's choices unchanged.
  int unsigned idle_state;

  function automatic int unsigned idle_rand32();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 17);
    idle_state = idle_state ^ (idle_state << 5);
    return idle_state;
  endfunction

  // FAILURE REPORTING
  // $finish ends the run only when the calling process yields, so nothing is printed after it
  // and fail_and_end suspends its caller.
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

  // CLOCKS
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

  // apb_clk starts at an offset that is not a multiple of the det_clk period.
  initial begin
    apb_clk = 1'b0;
    #(3.3);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge det_clk)
    det_cycle <= det_cycle + 1;

  // CASE FILE
  function automatic bit zero_outside(input logic [127:0] record, input int used_bits);
    logic [123:0] rest;
    rest = record[123:0] >> used_bits;
    return rest == '0;
  endfunction

  // Appends the segments of one case file to those already loaded.
  task automatic load_case(input string name);
    int          index;
    int          segment;
    int          first_segment;
    bit          seen_end;
    bit          after_bw;
    logic [127:0] record;

    for (int i = 0; i < CASE_WORDS; i++)
      case_mem[i] = '0;
    $readmemh({case_dir, "/", name, ".mem"}, case_mem);

    first_segment = segment_count;
    segment = segment_count - 1;
    seen_end = 1'b0;
    after_bw = 1'b0;
    index = 0;
    while (index < CASE_WORDS && !seen_end) begin
      record = case_mem[index];
      case (record[127:124])
        REC_CONFIG: begin
          if (!zero_outside(record, 13) || record[7:5] != 3'b000)
            fail($sformatf("case %s record %0d: CONFIG has bits outside its fields", name, index));
          segment = segment + 1;
          segment_config.push_back(record[4:0]);
          segment_clip.push_back(record[12:8]);
          segment_bw_first.push_back(bw_list.size());
          segment_smp_first.push_back(smp_list.size());
          segment_prior_first.push_back(prior_list.size());
          segment_llr_first.push_back(llr_list.size());
          segment_bw_count.push_back(0);
          segment_smp_count.push_back(0);
          segment_prior_count.push_back(0);
          segment_llr_count.push_back(0);
          after_bw = 1'b0;
        end
        REC_BW: begin
          if (segment < 0) fail_and_end($sformatf("case %s record %0d: BW before any CONFIG", name, index));
          if (!zero_outside(record, 76))
            fail($sformatf("case %s record %0d: malformed BW record %h", name, index, record));
          if (after_bw)
            fail($sformatf("case %s record %0d: BW after the segment's stream records", name, index));
          bw_list.push_back(record);
          segment_bw_count[segment] = segment_bw_count[segment] + 1;
        end
        REC_SMP: begin
          if (segment < 0) fail_and_end($sformatf("case %s record %0d: SMP before any CONFIG", name, index));
          if (!zero_outside(record, 105))
            fail($sformatf("case %s record %0d: malformed SMP record %h", name, index, record));
          smp_list.push_back(record);
          segment_smp_count[segment] = segment_smp_count[segment] + 1;
          after_bw = 1'b1;
        end
        REC_PRIOR: begin
          if (segment < 0) fail_and_end($sformatf("case %s record %0d: PRIOR before any CONFIG", name, index));
          if (!zero_outside(record, 96))
            fail($sformatf("case %s record %0d: malformed PRIOR record %h", name, index, record));
          prior_list.push_back(record);
          segment_prior_count[segment] = segment_prior_count[segment] + 1;
          after_bw = 1'b1;
        end
        REC_LLR: begin
          if (segment < 0) fail_and_end($sformatf("case %s record %0d: LLR before any CONFIG", name, index));
          if (!zero_outside(record, 98))
            fail($sformatf("case %s record %0d: malformed LLR record %h", name, index, record));
          llr_list.push_back(record);
          segment_llr_count[segment] = segment_llr_count[segment] + 1;
          after_bw = 1'b1;
        end
        REC_END: begin
          if (!zero_outside(record, 0))
            fail($sformatf("case %s record %0d: END has bits set", name, index));
          seen_end = 1'b1;
        end
        default:
          fail_and_end($sformatf("case %s record %0d: unknown record %h (file missing, short or not parsed)",
                                 name, index, record));
      endcase
      index = index + 1;
    end

    if (!seen_end)
      fail_and_end($sformatf("case %s: no END record", name));
    segment_count = segment + 1;
    if (segment_count == first_segment)
      fail_and_end($sformatf("case %s: no segment", name));

    // Per-segment consistency
    for (int s = first_segment; s < segment_count; s++) begin
      if (segment_smp_count[s] == 0)
        fail($sformatf("case %s segment %0d: no sample", name, s));
      if (segment_smp_count[s] > MAX_ELEMENTS)
        fail_and_end($sformatf("case %s segment %0d: more than %0d elements", name, s, MAX_ELEMENTS));
      if (segment_llr_count[s] != 2 * segment_smp_count[s])
        fail($sformatf("case %s segment %0d: %0d LLR beats for %0d samples", name, s, segment_llr_count[s], segment_smp_count[s]));
      if (segment_config[s][4] && segment_prior_count[s] != 2 * segment_smp_count[s])
        fail($sformatf("case %s segment %0d: %0d prior beats for %0d samples", name, s, segment_prior_count[s], segment_smp_count[s]));
      for (int e = 0; e < segment_smp_count[s] && 2 * e + 1 < segment_llr_count[s]; e++) begin
        logic [127:0] beat0;
        logic [127:0] beat1;
        bit           sos;
        sos = smp_list[segment_smp_first[s] + e][104];
        beat0 = llr_list[segment_llr_first[s] + 2 * e];
        beat1 = llr_list[segment_llr_first[s] + 2 * e + 1];
        if (beat0[96] != 1'b0 || beat1[96] != 1'b1 || beat0[97] != sos || beat1[97] != sos)
          fail($sformatf("case %s segment %0d element %0d: LLR last or sos flags do not follow the sample", name, s, e));
      end
    end
    if (fail_count > 0)
      fail_and_end($sformatf("case %s is malformed", name));

    $display("INFO case %s: %0d segments, %0d bundle beats, %0d samples, %0d prior beats, %0d LLR beats",
             name, segment_count - first_segment, bw_list.size() - segment_bw_first[first_segment],
             smp_list.size() - segment_smp_first[first_segment], prior_list.size() - segment_prior_first[first_segment],
             llr_list.size() - segment_llr_first[first_segment]);
  endtask

  function automatic int segment_elements(input int segment);
    return segment_smp_count[segment];
  endfunction

  function automatic bit segment_priors(input int segment);
    return segment_config[segment][4];
  endfunction

  // DET_CLK SIDE: SOURCES, SINK AND CHECKS
  function automatic void on_sample_accepted();
    smp_work_t work;
    element_t  entry;
    int        needed;

    work = smp_queue.pop_front();
    samples_accepted = samples_accepted + 1;
    if (work.discard) begin
      discarded_samples = discarded_samples + 1;
      return;
    end

    if (!work.optional) begin
      if (issue_phase < 0)
        issue_phase = int'(det_cycle % ISSUE_INTERVAL);
      else if (int'(det_cycle % ISSUE_INTERVAL) != issue_phase)
        fail($sformatf("segment %0d element %0d accepted at cycle phase %0d, issue slots are at phase %0d",
                       work.segment, work.element, det_cycle % ISSUE_INTERVAL, issue_phase));
      if (segment_priors(work.segment)) begin
        needed = 2 * (work.position - prior_stream_first + 1);
        if (prior_beats_taken < needed)
          fail($sformatf("segment %0d element %0d accepted with %0d of its %0d prior beats taken",
                         work.segment, work.element, prior_beats_taken, needed));
      end
      if (track_interval) begin
        if (last_accept_cycle >= 0) begin
          int gap;
          gap = int'(det_cycle - last_accept_cycle);
          if (gap > interval_max) interval_max = gap;
          if (gap < interval_min) interval_min = gap;
          if (gap != ISSUE_INTERVAL)
            fail($sformatf("segment %0d element %0d accepted %0d cycles after the previous one under full load",
                           work.segment, work.element, gap));
        end
        interval_count = interval_count + 1;
      end
      last_accept_cycle = det_cycle;

      if (smp_expect_edge >= 0) begin
        if (det_cycle != smp_expect_edge)
          fail($sformatf("segment %0d element %0d accepted at edge %0d, expected at edge %0d, %0d cycle after the last write beat of its bundle",
                         work.segment, work.element, det_cycle, smp_expect_edge, SAMPLE_AFTER_WRITE_CYCLES));
        else
          $display("INFO segment %0d element %0d accepted at edge %0d, %0d cycle after the last write beat of its bundle",
                   work.segment, work.element, det_cycle, SAMPLE_AFTER_WRITE_CYCLES);
        placements_checked = placements_checked + 1;
        smp_expect_edge = -1;
      end
      if (work.segment == release_segment && work.element == release_element) begin
        bw_offer_edge = det_cycle + release_delay;
        bw_expect_edge = bw_offer_edge;
        bw_expect_sample = release_sample;
        release_segment = -1;
        $display("INFO segment %0d element %0d accepted at edge %0d, held write beat placed for edge %0d",
                 work.segment, work.element, det_cycle, bw_expect_edge);
      end
    end

    elements_since_det_reset = elements_since_det_reset + 1;
    entry.segment = work.segment;
    entry.element = work.element;
    entry.optional = work.optional;
    entry.seen = 1'b0;
    entry.accept_cycle = det_cycle;
    entry.stall_mark = llr_stall_total;
    inflight.push_back(entry);
  endfunction

  function automatic void on_llr_beat();
    element_t     entry;
    logic [127:0] expected;
    logic [97:0]  seen;
    int           latency;

    seen = {llr_sos, llr_last, llr_data};
    if (inflight.size() == 0) begin
      fail($sformatf("LLR beat with no element in flight: sos %0b last %0b data %h", llr_sos, llr_last, llr_data));
      return;
    end
    entry = inflight[0];
    expected = llr_list[segment_llr_first[entry.segment] + 2 * entry.element + llr_beat];
    case (llr_reference)
      REF_RECORD: begin
        if (seen !== expected[97:0]) recorded_differences = recorded_differences + 1;
        llr_recorded[2 * entry.element + llr_beat] = seen;
        expected[95:0] = llr_data;
      end
      REF_RECORDED: begin
        if (llr_recorded.exists(2 * entry.element + llr_beat))
          expected[97:0] = llr_recorded[2 * entry.element + llr_beat];
        else
          fail($sformatf("segment %0d element %0d beat %0d: no recorded beat to compare with",
                         entry.segment, entry.element, llr_beat));
      end
      default: ;
    endcase
    if (seen !== expected[97:0])
      fail($sformatf("segment %0d element %0d beat %0d: expected sos %0b last %0b data %h%s, seen sos %0b last %0b data %h",
                     entry.segment, entry.element, llr_beat, expected[97], expected[96], expected[95:0],
                     llr_reference == REF_RECORDED ? " (recorded run)" : "", llr_sos, llr_last, llr_data));
    llr_beats_checked = llr_beats_checked + 1;
    inflight[0].seen = 1'b1;

    if (llr_beat == 0) begin
      llr_beat = 1;
      llr_first_beat_cycle = det_cycle;
      return;
    end

    llr_beat = 0;
    void'(inflight.pop_front());
    llr_elements_since_det_reset = llr_elements_since_det_reset + 1;

    // Latency counts only when llr_ready stayed high from the sample to the second beat.
    latency = int'(det_cycle - entry.accept_cycle);
    if (llr_stall_total == entry.stall_mark && !entry.optional) begin
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      latency_count = latency_count + 1;
    end else begin
      latency_unclean = latency_unclean + 1;
    end
  endfunction

  function automatic void drive_llr_ready();
    case (llr_mode)
      0: llr_ready <= 1'b1;
      1: begin
        // The first stall is long enough to fill the LLR buffer and close the issue slots.
        if (llr_phase_left == 0) begin
          llr_phase_ready = !llr_phase_ready;
          llr_phase_count = llr_phase_count + 1;
          if (llr_phase_ready)
            llr_phase_left = (rand32() % 4 == 0) ? rand_range(1, 12) : rand_range(150, 400);
          else if (llr_phase_count == 2)
            llr_phase_left = 500;
          else
            llr_phase_left = (rand32() % 2 == 0) ? rand_range(1, 8) : rand_range(40, 300);
        end
        llr_phase_left = llr_phase_left - 1;
        llr_ready <= llr_phase_ready;
      end
      2: llr_ready <= (rand32() % 2) == 0;
      default: llr_ready <= 1'b0;
    endcase
  endfunction

  function automatic void offer_next_sample();
    smp_work_t    work;
    logic [127:0] record;

    work = smp_queue[0];
    record = smp_list[segment_smp_first[work.segment] + work.element];
    smp_valid  <= 1'b1;
    smp_data   <= record[95:0];
    smp_bundle <= record[102:96];
    smp_slot   <= record[103];
    smp_sos    <= record[104];

    if (late_priors && !work.discard) begin
      if (work.position + 1 < MAX_ELEMENTS && prior_release[work.position + 1] < 0 && (rand32() % 100) >= late_percent)
        prior_release[work.position + 1] = det_cycle;
      if (prior_release[work.position] < 0)
        prior_release[work.position] = det_cycle + rand_range(1, 25);
    end
  endfunction

  function automatic bit prior_released(input int element);
    if (!late_priors) return 1'b1;
    if (element >= MAX_ELEMENTS || element < 0) return 1'b1;
    return prior_release[element] >= 0 && det_cycle >= prior_release[element];
  endfunction

  always @(posedge det_clk) begin : det_side
    bit smp_take;
    bit prior_take;
    bit bw_take;
    bit llr_take;

    smp_take   = smp_valid && smp_ready;
    prior_take = prior_valid && prior_ready;
    bw_take    = bw_valid && bw_ready;
    llr_take   = llr_valid && llr_ready;

    // RESET WINDOWS
    if (!det_rst_n) begin
      det_reset_edges = det_reset_edges + 1;
      det_release_edges = 0;
      if (checks_armed && (smp_ready || bw_ready || prior_ready || llr_valid))
        fail($sformatf("det_clk reset edge %0d: smp_ready %0b bw_ready %0b prior_ready %0b llr_valid %0b, all must be low",
                       det_reset_edges, smp_ready, bw_ready, prior_ready, llr_valid));
      smp_take = 1'b0;
      prior_take = 1'b0;
      bw_take = 1'b0;
      llr_take = 1'b0;
      first_smp_ready = -1;
      first_prior_ready = -1;
      first_bw_ready = -1;
      first_llr_valid = -1;
      first_smp_take = -1;
      first_prior_take = -1;
      first_bw_take = -1;
    end else begin
      if (det_release_edges < 1000000)
        det_release_edges = det_release_edges + 1;
      if (smp_ready && first_smp_ready < 0) first_smp_ready = det_release_edges;
      if (prior_ready && first_prior_ready < 0) first_prior_ready = det_release_edges;
      if (bw_ready && first_bw_ready < 0) first_bw_ready = det_release_edges;
      if (llr_valid && first_llr_valid < 0) first_llr_valid = det_release_edges;
      if (smp_take && first_smp_take < 0) first_smp_take = det_release_edges;
      if (prior_take && first_prior_take < 0) first_prior_take = det_release_edges;
      if (bw_take && first_bw_take < 0) first_bw_take = det_release_edges;
      if (checks_armed && !test_mode && det_release_edges <= REGION_RELEASE_EDGE && (smp_ready || prior_ready || llr_valid))
        fail($sformatf("edge %0d after det_rst_n release: smp_ready %0b prior_ready %0b llr_valid %0b, the domain is still in reset",
                       det_release_edges, smp_ready, prior_ready, llr_valid));
      if (checks_armed && det_release_edges < (test_mode ? BW_FIRST_EDGE_TEST : BW_FIRST_EDGE) && bw_ready)
        fail($sformatf("bw_ready high at edge %0d after det_rst_n release, before the branch reset stages have released",
                       det_release_edges));
    end

    // TRANSFERS
    if (smp_take) on_sample_accepted();
    if (prior_take) begin
      void'(prior_queue.pop_front());
      prior_beats_taken = prior_beats_taken + 1;
    end
    if (bw_take) begin
      void'(bw_queue.pop_front());
      if (bw_expect_edge >= 0) begin
        if (det_cycle != bw_expect_edge)
          fail($sformatf("bundle write beat lane %0d slot %0d bundle %0d taken at edge %0d, it was placed for edge %0d",
                         bw_lane, bw_slot, bw_bundle, det_cycle, bw_expect_edge));
        else
          $display("INFO bundle write beat lane %0d slot %0d bundle %0d taken at edge %0d as placed",
                   bw_lane, bw_slot, bw_bundle, det_cycle);
        placements_checked = placements_checked + 1;
        if (bw_expect_sample)
          smp_expect_edge = det_cycle + SAMPLE_AFTER_WRITE_CYCLES;
        bw_expect_edge = -1;
        bw_offer_edge = 0;
      end
      if (report_release_write) begin
        $display("INFO bundle write offered at det_rst_n release taken at edge %0d after release", det_release_edges);
        report_release_write = 1'b0;
      end
    end
    if (det_rst_n && llr_beat == 1 && det_cycle == llr_first_beat_cycle + 1 && llr_ready && !llr_valid) begin
      if (llr_gap_count == 0)
        fail($sformatf("segment %0d element %0d: second LLR beat not offered in the cycle after the first with llr_ready high",
                       inflight[0].segment, inflight[0].element));
      llr_gap_count = llr_gap_count + 1;
    end
    if (llr_take) on_llr_beat();

    // WINDOW CHECKS
    if (det_rst_n && running_window) begin
      if (smp_valid && !smp_ready)
        stalls_since_det_reset = stalls_since_det_reset + 1;
      if (smp_ready) begin
        if (issue_phase < 0)
          issue_phase = int'(det_cycle % ISSUE_INTERVAL);
        else if (int'(det_cycle % ISSUE_INTERVAL) != issue_phase)
          fail($sformatf("smp_ready high at cycle phase %0d while running, issue slots are at phase %0d",
                         det_cycle % ISSUE_INTERVAL, issue_phase));
      end
      if (!window_prior_enable && prior_ready)
        fail("prior_ready high while running with priors disabled");
    end
    if (det_rst_n && stopped_window && !stopped_ready_reported && (!smp_ready || !prior_ready)) begin
      stopped_ready_reported = 1'b1;
      fail($sformatf("block stopped but smp_ready %0b prior_ready %0b, both must be high", smp_ready, prior_ready));
    end
    if (!llr_ready)
      llr_stall_total = llr_stall_total + 1;

    // PLACEMENT DEADLINES
    if (det_rst_n && bw_expect_edge >= 0 && det_cycle > bw_expect_edge) begin
      fail($sformatf("held bundle write beat not taken at edge %0d", bw_expect_edge));
      bw_expect_edge = -1;
      bw_offer_edge = 0;
    end
    if (det_rst_n && smp_expect_edge >= 0 && det_cycle > smp_expect_edge) begin
      fail($sformatf("no sample accepted at edge %0d, %0d cycle after the last write beat of its bundle",
                     smp_expect_edge, SAMPLE_AFTER_WRITE_CYCLES));
      smp_expect_edge = -1;
    end

    // SAMPLE SOURCE
    // With offer_at_release, sample and prior beats queued during reset go on the port at the
    // last reset edge, as bundle writes always do.
    if (!det_rst_n) begin
      if (det_reset_edges == 1) begin
        smp_queue.delete();
        prior_queue.delete();
      end
      if (offer_at_release && det_reset_edges >= DET_RESET_CYCLES && smp_queue.size() > 0)
        offer_next_sample();
      else
        smp_valid <= 1'b0;
      smp_stop_request = 1'b0;
    end else begin
      if (smp_stop_request) begin
        if (smp_valid && !smp_take) begin
          while (smp_queue.size() > 1) void'(smp_queue.pop_back());
          smp_queue[0].optional = 1'b1;
        end else begin
          smp_queue.delete();
        end
        smp_stop_request = 1'b0;
      end
      if (smp_take)
        smp_wait = (smp_gap_max > 0) ? rand_range(smp_gap_min, smp_gap_max) - 1 : 0;
      else if (smp_wait > 0 && !smp_valid)
        smp_wait = smp_wait - 1;
      if (smp_valid && !smp_take)
        ;
      else if (smp_queue.size() > 0 && smp_wait == 0)
        offer_next_sample();
      else
        smp_valid <= 1'b0;
    end

    // PRIOR SOURCE
    if (!det_rst_n) begin
      if (offer_at_release && det_reset_edges >= DET_RESET_CYCLES && prior_queue.size() > 0) begin
        prior_valid <= 1'b1;
        prior_data  <= prior_queue[0].data;
      end else
        prior_valid <= 1'b0;
      prior_stop_request = 1'b0;
    end else begin
      if (prior_stop_request) begin
        if (prior_valid && !prior_take)
          while (prior_queue.size() > 1) void'(prior_queue.pop_back());
        else
          prior_queue.delete();
        prior_stop_request = 1'b0;
      end
      if (prior_valid && !prior_take)
        ;
      else if (prior_queue.size() > 0 && (prior_queue[0].beat == 1 || prior_released(prior_queue[0].element))) begin
        prior_valid <= 1'b1;
        prior_data  <= prior_queue[0].data;
      end else
        prior_valid <= 1'b0;
    end

    // BUNDLE WRITE SOURCE
    // A beat queued during reset is put on the port at the last reset edge, so it is offered
    // in the first cycle after det_rst_n rises. While bw_valid is low the other pins carry a
    // random lane of the bundle on the sample pins, which must never be written.
    if (bw_take)
      bw_wait = (bw_gap_max > 0) ? rand_range(0, bw_gap_max) : 0;
    else if (bw_wait > 0 && !bw_valid)
      bw_wait = bw_wait - 1;

    if (!det_rst_n && det_reset_edges < DET_RESET_CYCLES) begin
      if (det_reset_edges == 1) bw_queue.delete();
      bw_valid <= 1'b0;
    end else if (bw_valid && !bw_take)
      ;
    else if (bw_queue.size() > 0 && bw_wait == 0 && det_cycle + 1 >= bw_offer_edge) begin
      bw_valid  <= 1'b1;
      bw_data   <= bw_queue[0][63:0];
      bw_bundle <= bw_queue[0][70:64];
      bw_slot   <= bw_queue[0][71];
      bw_lane   <= bw_queue[0][75:72];
    end else begin
      bw_valid  <= 1'b0;
      bw_data   <= {idle_rand32(), idle_rand32()};
      bw_bundle <= smp_bundle;
      bw_slot   <= smp_slot;
      bw_lane   <= 4'(idle_rand32() % 10);
    end

    drive_llr_ready();
  end

  // Outputs must fall with the reset itself, before any clock edge.
  always @(negedge det_rst_n) begin
    #(0.01);
    if (checks_armed && (smp_ready || bw_ready || prior_ready || llr_valid))
      fail($sformatf("at det_rst_n assertion: smp_ready %0b bw_ready %0b prior_ready %0b llr_valid %0b, all must be low",
                     smp_ready, bw_ready, prior_ready, llr_valid));
  end

  always @(negedge apb_rst_n) begin
    #(0.01);
    if (checks_armed && apb_pready)
      fail("apb_pready high at apb_rst_n assertion");
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_release_edges = 0;
      if (checks_armed && apb_pready)
        fail("apb_pready high while apb_rst_n is low");
    end else begin
      if (apb_release_edges < 1000000)
        apb_release_edges = apb_release_edges + 1;
      if (checks_armed && !test_mode && apb_release_edges <= APB_SYNC_EDGES && apb_pready)
        fail($sformatf("apb_pready high at edge %0d after apb_rst_n release", apb_release_edges));
    end
  end

  // APB MASTER
  // One process runs every access, so the tasks below only post a request and wait.
  // Accesses issued in a row run back to back: setup starts one ns after the edge
  // that completed the previous access.
  bit        apb_request;
  bit        apb_request_write;
  bit [7:0]  apb_request_addr;
  bit [31:0] apb_request_wdata;
  bit [31:0] apb_request_mask;
  bit [31:0] apb_request_match;
  int        apb_request_polls;
  bit [31:0] apb_result_data;
  bit        apb_result_error;
  int        apb_result_polls;

  initial begin : apb_master
    bit [31:0] rdata;
    bit        error;
    int        polls;
    apb_request = 1'b0;
    forever begin
      wait (apb_request);
      polls = 0;
      forever begin
        apb_cycle(apb_request_write, apb_request_addr, apb_request_wdata, rdata, error);
        polls = polls + 1;
        if (apb_request_polls == 0) break;
        if (((rdata ^ apb_request_match) & apb_request_mask) == 0) break;
        if (polls >= apb_request_polls) break;
      end
      apb_result_data = rdata;
      apb_result_error = error;
      apb_result_polls = polls;
      apb_request = 1'b0;
    end
  end

  task automatic apb_cycle(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                           output bit [31:0] rdata, output bit error);
    int waits;
    if ($realtime != apb_last_end) begin
      @(posedge apb_clk);
      #(1.0);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_clk);
    #(1.0);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) break;
      waits = waits + 1;
      if (waits > 64)
        fail_and_end($sformatf("APB %s of 0x%02h: no pready after 64 cycles", write ? "write" : "read", addr));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waits > 0 && !apb_first_access)
      fail($sformatf("APB %s of 0x%02h took %0d wait states", write ? "write" : "read", addr, waits));
    #(1.0);
    if (apb_first_access)
      apb_first_done_edge = apb_release_edges;
    apb_first_access = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_last_end = $realtime;
  endtask

  // A read repeated until the masked value matches, at most polls times.
  task automatic apb_poll(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] match, input int polls,
                          output bit [31:0] rdata, output bit error, output int count);
    apb_request_write = 1'b0;
    apb_request_addr  = addr;
    apb_request_wdata = 32'h0;
    apb_request_mask  = mask;
    apb_request_match = match;
    apb_request_polls = polls;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_result_data;
    error = apb_result_error;
    count = apb_result_polls;
  endtask

  task automatic apb_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    apb_request_write = write;
    apb_request_addr  = addr;
    apb_request_wdata = wdata;
    apb_request_polls = 0;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input bit [7:0] addr, input bit [31:0] wdata, input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit        error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write of 0x%08h to 0x%02h: pslverr %0b, expected %0b", wdata, addr, error, expect_error));
  endtask

  task automatic apb_read(input bit [7:0] addr, output bit [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, addr, 32'h0, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB read of 0x%02h: pslverr %0b, expected %0b", addr, error, expect_error));
    if (error && rdata != 0)
      fail($sformatf("APB read of 0x%02h with pslverr returned 0x%08h, expected 0", addr, rdata));
  endtask

  // Bits outside the fields read as 0, so the whole word is compared.
  task automatic expect_register(input bit [7:0] addr, input bit [31:0] value, input string what);
    bit [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata != value)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, value));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    bit [31:0] rdata;
    bit        error;
    int        count;
    apb_poll(ADDR_STATUS, 32'h1 << bit_index, {31'h0, value} << bit_index, 400, rdata, error, count);
    if (error) fail("STATUS read returned pslverr");
    if (rdata[bit_index] != value)
      fail_and_end($sformatf("STATUS.%s did not read %0b within 400 reads (%s)",
                             bit_index == STATUS_IDLE ? "IDLE" : "RUNNING", value, what));
  endtask

  // A counter read that starts 16 apb_clk cycles after its events stopped returns the final value.
  task automatic expect_counter(input bit [7:0] addr, input int value, input string what);
    bit [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata != value)
      fail($sformatf("%s counter reads %0d, expected %0d", what, rdata, value));
  endtask

  task automatic serve_expect_counters(input string what, input bit with_stalls = 1'b1);
    repeat (COUNTER_SETTLE_CYCLES) @(posedge apb_clk);
    expect_counter(ADDR_ELEMENTS, elements_since_det_reset, {what, ": ELEMENTS"});
    expect_counter(ADDR_LLR_ELEMENTS, llr_elements_since_det_reset, {what, ": LLR_ELEMENTS"});
    if (with_stalls)
      expect_counter(ADDR_STALLS, stalls_since_det_reset, {what, ": STALLS"});
  endtask

  // DET_CLK WAITS
  task automatic det_cycles(input int count);
    repeat (count) @(posedge det_clk);
  endtask

  task automatic serve_wait_bundles_written();
    int idle;
    idle = 0;
    while (bw_queue.size() > 0 || bw_valid) begin
      @(posedge det_clk);
      idle = idle + 1;
      if (idle > 20000) fail_and_end("bundle writes not accepted within 20000 cycles");
    end
  endtask

  task automatic serve_wait_samples_taken(input string what);
    int count;
    int idle;
    count = samples_accepted;
    idle = 0;
    while (smp_queue.size() > 0) begin
      @(posedge det_clk);
      if (samples_accepted != count) begin
        count = samples_accepted;
        idle = 0;
      end else begin
        idle = idle + 1;
      end
      if (idle > 6000) fail_and_end($sformatf("%s: no sample accepted for 6000 cycles, %0d left", what, smp_queue.size()));
    end
  endtask

  task automatic serve_wait_accepted(input int count, input string what);
    int idle;
    idle = 0;
    while (samples_accepted < count) begin
      @(posedge det_clk);
      idle = idle + 1;
      if (idle > 6000) fail_and_end($sformatf("%s: %0d of %0d samples accepted after 6000 cycles", what, samples_accepted, count));
    end
  endtask

  task automatic serve_wait_offer_taken(input string what);
    int idle;
    idle = 0;
    @(posedge det_clk);
    while (smp_valid || prior_valid) begin
      @(posedge det_clk);
      idle = idle + 1;
      if (idle > 6000) fail_and_end($sformatf("%s: beat still on the port after 6000 cycles", what));
    end
  endtask

  task automatic serve_wait_priors_taken(input string what);
    int idle;
    idle = 0;
    while (prior_queue.size() > 0) begin
      @(posedge det_clk);
      idle = idle + 1;
      if (idle > 20000) fail_and_end($sformatf("%s: %0d prior beats not accepted", what, prior_queue.size()));
    end
  endtask

  // Waits until every element that must leave has left. An element that may have been
  // discarded is dropped once nothing has come out for 400 cycles.
  task automatic serve_wait_drain(input string what);
    int  idle;
    int  beats;
    bit  only_optional;
    beats = llr_beats_checked;
    idle = 0;
    forever begin
      only_optional = 1'b1;
      foreach (inflight[i])
        if (!inflight[i].optional || inflight[i].seen) only_optional = 1'b0;
      if (inflight.size() == 0) break;
      if (only_optional && idle > 400) begin
        optional_dropped = optional_dropped + inflight.size();
        elements_since_det_reset = elements_since_det_reset - inflight.size();
        inflight.delete();
        break;
      end
      @(posedge det_clk);
      if (llr_beats_checked != beats) begin
        beats = llr_beats_checked;
        idle = 0;
      end else begin
        idle = idle + 1;
      end
      if (idle > 6000)
        fail_and_end($sformatf("%s: %0d elements in flight and no LLR beat for 6000 cycles, next is segment %0d element %0d",
                               what, inflight.size(), inflight[0].segment, inflight[0].element));
    end
  endtask

  // STREAMS
  task automatic queue_priors(input int segment, input int first, input int count, input int base = 0);
    prior_work_t work;
    for (int e = first; e < first + count; e++)
      for (int beat = 0; beat < 2; beat++) begin
        work.element = base + e;
        work.beat = beat;
        work.data = prior_list[segment_prior_first[segment] + 2 * e + beat][95:0];
        prior_queue.push_back(work);
      end
  endtask

  // Restarts the prior count that samples are checked against. Priors are always sent
  // from an element boundary after RUNNING, so the first prior taken belongs to element first.
  task automatic restart_prior_stream(input int first);
    prior_stream_first = first;
    prior_beats_taken = 0;
    for (int e = 0; e < MAX_ELEMENTS; e++)
      prior_release[e] = -1;
    if (late_priors && first < MAX_ELEMENTS && (rand32() % 100) >= late_percent)
      prior_release[first] = det_cycle;
  endtask

  task automatic queue_samples(input int segment, input int first, input int count, input bit discard = 1'b0,
                              input int base = 0);
    smp_work_t work;
    for (int e = first; e < first + count; e++) begin
      work.segment = segment;
      work.element = e;
      work.position = base + e;
      work.optional = 1'b0;
      work.discard = discard;
      smp_queue.push_back(work);
    end
  endtask

  task automatic queue_bundles(input int segment);
    for (int i = 0; i < segment_bw_count[segment]; i++)
      bw_queue.push_back(bw_list[segment_bw_first[segment] + i][75:0]);
  endtask

  task automatic stream(input int segment, input int first, input int count);
    restart_prior_stream(first);
    if (segment_priors(segment))
      queue_priors(segment, first, count);
    queue_samples(segment, first, count);
  endtask

  // SOFTWARE SEQUENCES
  task automatic close_running_window();
    running_window = 1'b0;
  endtask

  task automatic serve_configure(input int segment);
    wait_status(STATUS_IDLE, 1'b1, $sformatf("before segment %0d", segment));
    close_running_window();
    apb_write(ADDR_ENABLE, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, $sformatf("ENABLE cleared before segment %0d", segment));
    stopped_ready_reported = 1'b0;
    stopped_window = 1'b1;
    apb_write(ADDR_CONFIG, {27'h0, segment_config[segment]});
    apb_write(ADDR_CLIP, {27'h0, segment_clip[segment]});
    stopped_window = 1'b0;
    apb_write(ADDR_ENABLE, 32'h1);
    wait_status(STATUS_RUNNING, 1'b1, $sformatf("start of segment %0d", segment));
    window_prior_enable = segment_priors(segment);
    running_window = 1'b1;
  endtask

  task automatic serve_write_bundles(input int segment);
    queue_bundles(segment);
    serve_wait_bundles_written();
    repeat (BUNDLE_SETTLE_CYCLES) @(posedge det_clk);
  endtask

  task automatic serve_run_segment(input int segment);
    serve_configure(segment);
    serve_write_bundles(segment);
    stream(segment, 0, segment_elements(segment));
    serve_wait_samples_taken($sformatf("segment %0d", segment));
    serve_wait_drain($sformatf("segment %0d", segment));
  endtask

  // SEQUENCE SERVICE
  // Long helpers run in one process and are called through a request, which keeps the
  // generated simulator small and quick to compile.
  typedef enum int {
    OP_WAIT_BUNDLES, OP_WAIT_ACCEPTED, OP_WAIT_OFFER, OP_WAIT_SAMPLES, OP_WAIT_PRIORS,
    OP_WAIT_DRAIN, OP_EXPECT_COUNTERS, OP_CONFIGURE, OP_WRITE_BUNDLES, OP_RUN_SEGMENT
  } operation_t;

  bit         service_request;
  operation_t service_operation;
  int         service_argument;
  string      service_text;

  initial begin : sequence_service
    service_request = 1'b0;
    forever begin
      wait (service_request);
      case (service_operation)
        OP_WAIT_BUNDLES:    serve_wait_bundles_written();
        OP_WAIT_ACCEPTED:   serve_wait_accepted(service_argument, service_text);
        OP_WAIT_OFFER:      serve_wait_offer_taken(service_text);
        OP_WAIT_SAMPLES:    serve_wait_samples_taken(service_text);
        OP_WAIT_PRIORS:     serve_wait_priors_taken(service_text);
        OP_WAIT_DRAIN:      serve_wait_drain(service_text);
        OP_EXPECT_COUNTERS: serve_expect_counters(service_text, service_argument != 0);
        OP_CONFIGURE:       serve_configure(service_argument);
        OP_WRITE_BUNDLES:   serve_write_bundles(service_argument);
        default:            serve_run_segment(service_argument);
      endcase
      service_request = 1'b0;
    end
  end

  task automatic call_service(input operation_t operation, input int argument, input string text);
    service_operation = operation;
    service_argument = argument;
    service_text = text;
    service_request = 1'b1;
    wait (!service_request);
  endtask

  task automatic wait_bundles_written();
    call_service(OP_WAIT_BUNDLES, 0, "");
  endtask

  task automatic wait_accepted(input int count, input string what);
    call_service(OP_WAIT_ACCEPTED, count, what);
  endtask

  task automatic wait_offer_taken(input string what);
    call_service(OP_WAIT_OFFER, 0, what);
  endtask

  task automatic wait_samples_taken(input string what);
    call_service(OP_WAIT_SAMPLES, 0, what);
  endtask

  task automatic wait_priors_taken(input string what);
    call_service(OP_WAIT_PRIORS, 0, what);
  endtask

  task automatic wait_drain(input string what);
    call_service(OP_WAIT_DRAIN, 0, what);
  endtask

  task automatic expect_counters(input string what, input bit with_stalls = 1'b1);
    call_service(OP_EXPECT_COUNTERS, int'(with_stalls), what);
  endtask

  task automatic configure(input int segment);
    call_service(OP_CONFIGURE, segment, "");
  endtask

  task automatic write_bundles(input int segment);
    call_service(OP_WRITE_BUNDLES, segment, "");
  endtask

  task automatic run_segment(input int segment);
    call_service(OP_RUN_SEGMENT, segment, "");
  endtask

  // RESETS
  task automatic bench_det_reset();
    close_running_window();
    stopped_window = 1'b0;
    det_reset_edges = 0;
    inflight.delete();
    llr_beat = 0;
    smp_wait = 0;
    issue_phase = -1;
    last_accept_cycle = -1;
    elements_since_det_reset = 0;
    llr_elements_since_det_reset = 0;
    stalls_since_det_reset = 0;
  endtask

  task automatic bench_apb_reset();
    close_running_window();
    stopped_window = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Asserts apb_rst_n now, for the minimum length. Four periods from any point cover four edges.
  task automatic apb_reset_now();
    apb_rst_n = 1'b0;
    bench_apb_reset();
    #(APB_RESET_CYCLES * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
    apb_first_access = 1'b1;
  endtask

  // The access right after release starts its setup phase in the first cycle after the reset.
  task automatic apb_reset_then_access(input bit [7:0] addr, output bit [31:0] rdata);
    @(posedge apb_clk);
    #(1.0);
    apb_reset_now();
    apb_last_end = $realtime;
    apb_read(addr, rdata);
  endtask

  task automatic expect_reset_registers(input string what);
    expect_register(ADDR_ENABLE, 32'h0, {what, ": ENABLE"});
    expect_register(ADDR_CONFIG, 32'h0, {what, ": CONFIG"});
    expect_register(ADDR_CLIP, CLIP_RESET, {what, ": CLIP"});
  endtask

  // RUN: MODES
  task automatic sweep_modes(input int first);
    bit seen [16];
    foreach (seen[m]) seen[m] = 1'b0;
    for (int s = first; s < segment_count; s++) begin
      seen[segment_config[s][3:0]] = 1'b1;
      run_segment(s);
    end
    for (int m = 0; m < 16; m++)
      if (!seen[m])
        fail($sformatf("mode sweep has no segment with %0d layers and modulation %0d", m % 4 + 1, m / 4));
    expect_counters("after all modes");
  endtask

  task automatic run_modes();
    sweep_modes(0);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int elements;
    elements = segment_elements(0);
    configure(0);
    write_bundles(0);
    restart_prior_stream(0);
    if (segment_priors(0)) begin
      queue_priors(0, 0, elements);
      det_cycles(100);
    end
    track_interval = 1'b1;
    stream_start_time = $realtime;
    queue_samples(0, 0, elements);
    wait_samples_taken("workload");
    wait_drain("workload");
    stream_end_time = $realtime;
    track_interval = 1'b0;
    if (interval_count != elements)
      fail($sformatf("workload: %0d of %0d elements accepted", interval_count, elements));
    if (latency_count != elements)
      fail($sformatf("workload: latency measured on %0d of %0d elements", latency_count, elements));
    expect_counters("after the workload");
    $display("FIGURE element_interval_cycles %0d", interval_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE workload_start_ns %0d", longint'(stream_start_time));
    $display("FIGURE workload_end_ns %0d", longint'(stream_end_time));

    // The det_branch coverage and mutant checks run the workload alone, so the run goes on
    // through every modulation and layer count of the modes case after the measured stream.
    sweep_modes(sweep_first);
    check_gain_clamp(sweep_first);
  endtask

  // RUN: WORKLOAD, LAYER 2 GAIN CLAMP
  // Layer 2 starts with v = 0, so its gain is clamp(2 gamma_2, 8, 248). Every gamma_2 from 0 to 4
  // gives mu = 8, and every one from 124 to 127 gives mu = 248. The cases hold no gamma_2 below
  // 123 in a segment with a layer 2, so the lower clamp is checked against a recorded run at 4.
  task automatic run_gamma2(input int segment, input int gamma, input bit upper, input reference_t reference);
    logic [75:0] beat;

    for (int i = 0; i < segment_bw_count[segment]; i++) begin
      beat = bw_list[segment_bw_first[segment] + i][75:0];
      if (beat[75:72] == 4'd9 && (!upper || beat[48:42] >= 7'd124)) begin
        beat[48:42] = 7'(gamma);
        bw_queue.push_back(beat);
      end
    end
    if (bw_queue.size() == 0) return;
    wait_bundles_written();
    det_cycles(BUNDLE_SETTLE_CYCLES);

    llr_reference = reference;
    if (reference == REF_RECORD) llr_recorded.delete();
    stream(segment, 0, segment_elements(segment));
    wait_samples_taken($sformatf("segment %0d with gamma_2 %0d", segment, gamma));
    wait_drain($sformatf("segment %0d with gamma_2 %0d", segment, gamma));
    llr_reference = REF_CASE;
  endtask

  task automatic check_gain_clamp(input int first);
    int segments;

    segments = 0;
    recorded_differences = 0;
    for (int s = first; s < segment_count; s++) begin
      if (segment_config[s][1:0] == 2'd0) continue;
      segments = segments + 1;
      configure(s);
      run_gamma2(s, 124, 1'b1, REF_CASE);
      run_gamma2(s, 125, 1'b1, REF_CASE);
      run_gamma2(s, 4, 1'b0, REF_RECORD);
      for (int gamma = 0; gamma < 4; gamma++)
        run_gamma2(s, gamma, 1'b0, REF_RECORDED);
    end

    $display("INFO gain clamp: %0d segments, %0d of their LLR beats differ between gamma_2 4 and the case",
             segments, recorded_differences);
    if (segments == 0)
      fail("gain clamp: the mode sweep has no segment with a layer 2");
    else if (recorded_differences == 0)
      fail("gain clamp: no LLR beat changed with gamma_2, so the lower clamp is not observed");
    expect_counters("after the gain clamp check");
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    llr_mode = 1;
    llr_phase_ready = 1'b0;
    llr_phase_left = 0;
    llr_phase_count = 0;
    run_segment(0);
    llr_mode = 0;
    if (latency_count == 0)
      fail("backpressure: no element passed with llr_ready high throughout, latency not measured");
    expect_counters("after backpressure");
    check_stalled_reset();
  endtask

  // RUN: BACKPRESSURE, RESET OF A STALLED BEAT
  // The first beat of an element is held on the port for 40 cycles and must not change.
  // A det_clk reset then clears the element, which must never be offered again.
  task automatic check_stalled_reset();
    logic [127:0] beat0;
    int           waited;

    beat0 = llr_list[segment_llr_first[0]];
    llr_mode = 3;
    stream(0, 0, 1);
    waited = 0;
    while (!llr_valid) begin
      @(posedge det_clk);
      waited = waited + 1;
      if (waited > 400) fail_and_end("stalled beat: no LLR beat offered within 400 cycles");
    end
    det_cycles(40);
    if (llr_last || llr_data !== beat0[95:0])
      fail($sformatf("stalled beat is last %0b data %h, expected the first beat %h", llr_last, llr_data, beat0[95:0]));

    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b0;
    bench_det_reset();
    repeat (DET_RESET_CYCLES) @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b1;
    llr_mode = 0;
  endtask

  // RUN: GAPS
  task automatic run_gaps();
    smp_gap_min = 10;
    smp_gap_max = 30;
    late_priors = 1'b1;
    late_percent = 40;
    run_segment(0);
    late_priors = 1'b0;
    smp_gap_max = 0;
    expect_counters("after gaps");
  endtask

  // RUN: CONFIG_CHANGE
  task automatic run_config_change();
    int elements;
    int held;
    int restart;
    int stop_after;

    if (segment_count < 2) fail_and_end("config_change needs two segments");
    elements = segment_elements(0);

    // First segment with a sample held at the port across a short ENABLE pulse.
    // Its prior is withheld, so the sample cannot issue and stays on the port.
    held = rand_range(10, elements / 2);
    configure(0);
    write_bundles(0);
    restart_prior_stream(0);
    if (segment_priors(0))
      queue_priors(0, 0, held);
    queue_samples(0, 0, held + 1);
    wait_accepted(held, "first segment before the ENABLE pulse");
    det_cycles(3);
    smp_stop_request = 1'b1;
    close_running_window();
    apb_write(ADDR_ENABLE, 32'h0);

    // Priors of the held element and the next two go on the port as ENABLE falls.
    if (segment_priors(0))
      queue_priors(0, held, 3);
    apb_write(ADDR_ENABLE, 32'h1);

    // Refused while enabled
    apb_write(ADDR_CONFIG, {27'h0, ~segment_config[0]}, 1'b1);
    apb_write(ADDR_CLIP, {27'h0, ~segment_clip[0]}, 1'b1);
    expect_register(ADDR_CONFIG, segment_config[0], "CONFIG after a refused write");
    expect_register(ADDR_CLIP, segment_clip[0], "CLIP after a refused write");

    wait_drain("first segment after the ENABLE pulse");
    wait_samples_taken("held sample");
    wait_priors_taken("priors held across the ENABLE pulse");
    wait_status(STATUS_RUNNING, 1'b1, "reload after the ENABLE pulse");
    window_prior_enable = segment_priors(0);
    running_window = 1'b1;

    // Resume on an element boundary. ENABLE is cleared while samples still flow, and
    // CONFIG is written right after, so the last elements are in flight when it changes.
    restart = held + 1;
    stop_after = rand_range(6, 10);
    if (restart + stop_after > elements) fail_and_end("config_change: first segment too short");
    stream(0, restart, elements - restart);
    wait_accepted(samples_accepted + stop_after, "first segment after the reload");
    close_running_window();
    apb_write(ADDR_ENABLE, 32'h0);
    smp_stop_request = 1'b1;
    prior_stop_request = 1'b1;
    apb_write(ADDR_CONFIG, {27'h0, segment_config[1]});
    $display("INFO config_change: %0d elements in flight when CONFIG changed", inflight.size());
    if (inflight.size() == 0)
      fail("config_change: every element had left before CONFIG changed, the change is not tested");
    apb_write(ADDR_CLIP, {27'h0, segment_clip[1]});
    apb_write(ADDR_ENABLE, 32'h1);
    wait_samples_taken("sample held at the configuration change");
    wait_priors_taken("prior held at the configuration change");
    wait_drain("first segment after the configuration change");
    wait_status(STATUS_RUNNING, 1'b1, "second segment");
    window_prior_enable = segment_priors(1);
    running_window = 1'b1;
    expect_register(ADDR_CONFIG, segment_config[1], "CONFIG of the second segment");

    write_bundles(1);
    stream(1, 0, segment_elements(1));
    wait_samples_taken("second segment");
    wait_drain("second segment");
    if (optional_dropped > 0)
      $display("INFO config_change: held element %0d was discarded", held);
    else
      $display("INFO config_change: held element %0d was taken as an element", held);
  endtask

  // RUN: TWO_JOBS
  task automatic run_two_jobs();
    int ahead;
    if (segment_count < 2) fail_and_end("two_jobs needs two segments");

    // First job with the decoder far ahead
    configure(0);
    write_bundles(0);
    restart_prior_stream(0);
    if (segment_priors(0)) begin
      queue_priors(0, 0, segment_elements(0));
      if (segment_prior_count[1] > 0) begin
        ahead = rand_range(10, segment_elements(1) / 2);
        for (int i = 0; i < 2 * ahead; i++) begin
          prior_work_t work;
          work.element = segment_elements(0) + i / 2;
          work.beat = i % 2;
          work.data = prior_list[segment_prior_first[1] + i][95:0];
          prior_queue.push_back(work);
        end
        $display("INFO two_jobs: %0d priors of the second job sent during the first", ahead);
      end
      wait_priors_taken("priors of the first job and the head of the second");
    end else begin
      $display("NOTE two_jobs: the first job has priors disabled, so the decoder cannot run ahead");
    end
    queue_samples(0, 0, segment_elements(0));
    wait_samples_taken("first job");
    wait_drain("first job");

    // Running with priors disabled: a prior offered must not be taken
    wait_status(STATUS_IDLE, 1'b1, "end of the first job");
    close_running_window();
    apb_write(ADDR_ENABLE, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, "between jobs");
    apb_write(ADDR_CONFIG, {27'h0, segment_config[0] & 5'h0F});
    apb_write(ADDR_ENABLE, 32'h1);
    wait_status(STATUS_RUNNING, 1'b1, "priors disabled");
    window_prior_enable = 1'b0;
    running_window = 1'b1;
    restart_prior_stream(0);
    begin
      prior_work_t work;
      work.element = 0;
      work.beat = 0;
      work.data = prior_list.size() > 0 ? prior_list[0][95:0] : 96'h0;
      prior_queue.push_back(work);
    end
    det_cycles(150);
    if (prior_queue.size() == 0)
      fail("prior beat taken while running with priors disabled");
    close_running_window();
    apb_write(ADDR_ENABLE, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, "after the priors-disabled phase");
    wait_priors_taken("prior beat offered while stopped");

    // Second job, its priors sent again from the start
    run_segment(1);
    expect_counters("after two jobs");
  endtask

  // RUN: SLOT_REWRITE
  // The three segments share one configuration and run as one stream at full rate. Slot 0 is
  // rewritten for the third segment while the second one reads slot 1. The first rewrite beat
  // is taken exactly SLOT_REUSE_CYCLES after the last sample that read slot 0, and it writes a
  // branch store lane of that sample's bundle. The last write beat of the third segment's first
  // bundle is taken in the cycle before that segment's first sample. Every segment's bundles are
  // followed by beats on the undefined lanes 10 to 15, which must be discarded.
  function automatic logic [75:0] undefined_lane_beat(input logic [127:0] record);
    return {4'(rand_range(10, 15)), record[71:64], rand32(), rand32()};
  endfunction

  function automatic int find_bundle_beat(input int segment, input int lane, input logic [7:0] address);
    logic [127:0] record;
    for (int i = 0; i < segment_bw_count[segment]; i++) begin
      record = bw_list[segment_bw_first[segment] + i];
      if (record[75:72] == lane && record[71:64] == address) return i;
    end
    return -1;
  endfunction

  task automatic run_slot_rewrite();
    logic [127:0] record;
    logic [7:0]   reused_address;
    logic [7:0]   next_address;
    int           first_beat;
    int           last_beat;
    int           count [3];
    int           base [3];

    if (segment_count < 3) fail_and_end("slot_rewrite needs three segments");
    for (int s = 1; s < 3; s++)
      if (segment_config[s] != segment_config[0] || segment_clip[s] != segment_clip[0])
        fail_and_end("slot_rewrite: the three segments must share one configuration");
    for (int s = 0; s < 3; s++) begin
      count[s] = segment_elements(s);
      base[s] = (s == 0) ? 0 : base[s - 1] + count[s - 1];
    end

    // Slots and placement beats
    record = smp_list[segment_smp_first[0] + count[0] - 1];
    reused_address = record[103:96];
    record = smp_list[segment_smp_first[1]];
    if (record[103] == reused_address[7])
      fail_and_end("slot_rewrite: segments 0 and 1 use the same slot");
    record = smp_list[segment_smp_first[2]];
    next_address = record[103:96];
    if (next_address[7] != reused_address[7])
      fail_and_end("slot_rewrite: segment 2 does not use the slot of segment 0");
    first_beat = find_bundle_beat(2, 6, reused_address);
    last_beat = find_bundle_beat(2, 0, next_address);
    if (first_beat < 0 || last_beat < 0 || first_beat == last_beat)
      fail_and_end("slot_rewrite: segment 2 lacks the lane 6 or lane 0 beat that the placements need");

    // Both slots loaded before the stream
    configure(0);
    for (int s = 0; s < 2; s++) begin
      queue_bundles(s);
      for (int i = 0; i < segment_bw_count[s]; i++) begin
        record = bw_list[segment_bw_first[s] + i];
        if (record[75:72] == 4'd0) bw_queue.push_back(undefined_lane_beat(record));
      end
    end
    wait_bundles_written();
    det_cycles(BUNDLE_SETTLE_CYCLES);

    // Rewrite of the reused slot, held until the last sample of segment 0 is accepted
    bw_offer_edge = EDGE_NEVER;
    bw_queue.push_back(bw_list[segment_bw_first[2] + first_beat][75:0]);
    for (int i = 0; i < segment_bw_count[2]; i++) begin
      record = bw_list[segment_bw_first[2] + i];
      if (i != first_beat && i != last_beat) bw_queue.push_back(record[75:0]);
      if (record[75:72] == 4'd0) bw_queue.push_back(undefined_lane_beat(record));
    end
    release_segment = 0;
    release_element = count[0] - 1;
    release_delay = SLOT_REUSE_CYCLES;
    release_sample = 1'b0;

    restart_prior_stream(0);
    for (int s = 0; s < 3; s++) begin
      if (segment_priors(s)) queue_priors(s, 0, count[s], base[s]);
      queue_samples(s, 0, count[s], 1'b0, base[s]);
    end

    // Random gaps between the rewrite beats, with the sample pins' bundle on the idle write pins
    wait_accepted(count[0], "segment 0");
    bw_gap_max = 3;
    wait_bundles_written();
    bw_gap_max = 0;

    // The last beat goes alone, released by the last sample of segment 1
    if (samples_accepted >= count[0] + count[1])
      fail_and_end("slot_rewrite: segment 1 ended before the rewrite of slot 0 was written");
    bw_offer_edge = EDGE_NEVER;
    bw_queue.push_back(bw_list[segment_bw_first[2] + last_beat][75:0]);
    release_segment = 1;
    release_element = count[1] - 1;
    release_delay = ISSUE_INTERVAL - SAMPLE_AFTER_WRITE_CYCLES;
    release_sample = 1'b1;

    wait_samples_taken("slot_rewrite stream");
    wait_drain("slot_rewrite stream");
    if (placements_checked != 3)
      fail($sformatf("slot_rewrite: %0d of 3 placements checked", placements_checked));
    expect_counters("after the slot rewrite");
  endtask

  // A branch store lane of a bundle that the segment's first element reads.
  function automatic int pick_probe_record(input int segment);
    logic [127:0] first_sample;
    logic [127:0] record;
    int           lane;
    int           fallback;
    first_sample = smp_list[segment_smp_first[segment]];
    lane = (segment_config[segment][1:0] > 0) ? 6 : 5;
    fallback = -1;
    for (int i = 0; i < segment_bw_count[segment]; i++) begin
      record = bw_list[segment_bw_first[segment] + i];
      if (record[71:64] == first_sample[103:96]) begin
        if (record[75:72] == lane) return i;
        if (fallback < 0) fallback = i;
      end
    end
    return fallback;
  endfunction

  // RUN: RESET_DET
  // The segment has priors enabled, so records converted before the reset must not reach the
  // elements after it.
  task automatic run_reset_det();
    int           segment;
    int           elements;
    int           stop_at;
    int           probe;
    logic [75:0]  probe_record;
    logic [75:0]  corrupt_record;

    segment = segment_count > 1 ? 1 : 0;
    elements = segment_elements(segment);
    probe = pick_probe_record(segment);
    if (probe < 0) fail_and_end("reset_det: no bundle write of the first element's bundle");
    probe_record = bw_list[segment_bw_first[segment] + probe][75:0];
    corrupt_record = {probe_record[75:64], ~probe_record[63:0]};

    // Mid-traffic, the probe lane is overwritten with wrong data just before the reset,
    // so the LLRs after the restart match only if the write after the reset lands.
    configure(segment);
    write_bundles(segment);
    llr_mode = 2;
    stream(segment, 0, elements);
    stop_at = rand_range(8, elements / 2);
    wait_accepted(stop_at, "elements before det_rst_n");
    bw_queue.push_back(corrupt_record);
    wait_bundles_written();
    det_cycles(20);
    $display("INFO reset_det: det_rst_n asserted after %0d elements, %0d in flight", samples_accepted, inflight.size());

    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b0;
    bench_det_reset();
    repeat (2) @(posedge det_clk);
    report_release_write = 1'b1;
    bw_queue.push_back(probe_record);
    for (int i = 0; i < segment_bw_count[segment]; i++)
      if (i != probe) bw_queue.push_back(bw_list[segment_bw_first[segment] + i][75:0]);
    repeat (DET_RESET_CYCLES - 2) @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b1;
    llr_mode = 0;
    wait_bundles_written();

    // ENABLE is still set, but the block must stay stopped until it has seen ENABLE low.
    // Beats offered now are taken and discarded, and no LLR may come out.
    wait_status(STATUS_RUNNING, 1'b0, "after det_rst_n");
    stopped_ready_reported = 1'b0;
    stopped_window = 1'b1;
    queue_samples(segment, 0, 4, 1'b1);
    if (segment_priors(segment)) queue_priors(segment, 0, 2);
    wait_samples_taken("samples offered while stopped");
    wait_priors_taken("priors offered while stopped");
    for (int i = 0; i < 8; i++)
      expect_register(ADDR_STATUS, 32'h1, "STATUS after det_rst_n with ENABLE still set");
    stopped_window = 1'b0;
    if (discarded_samples != 4)
      fail($sformatf("reset_det: %0d of 4 samples taken while stopped", discarded_samples));

    // Restart the segment from its first element
    configure(segment);
    stream(segment, 0, elements);
    wait_samples_taken("segment after det_rst_n");
    wait_drain("segment after det_rst_n");
    check_enable_pulse_in_reset(segment);
  endtask

  // RUN: RESET_DET, ENABLE PULSE INSIDE THE RESET
  // det_rst_n stays low across a write of ENABLE to 0 and one back to 1, so the block has seen
  // the synchronized ENABLE low since the assertion and must start at the release by itself.
  localparam int RESTART_ELEMENTS = 12;    // elements checked after a start inside a reset

  task automatic check_enable_pulse_in_reset(input int segment);
    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b0;
    bench_det_reset();
    repeat (DET_RESET_CYCLES) @(posedge det_clk);
    apb_write(ADDR_ENABLE, 32'h0);
    apb_write(ADDR_ENABLE, 32'h1);
    det_cycles(20);
    #(0.1);
    det_rst_n = 1'b1;

    wait_status(STATUS_RUNNING, 1'b1, "ENABLE cleared and set during det_rst_n");
    window_prior_enable = segment_priors(segment);
    running_window = 1'b1;
    write_bundles(segment);
    stream(segment, 0, RESTART_ELEMENTS);
    wait_samples_taken("elements after the ENABLE pulse in det_rst_n");
    wait_drain("elements after the ENABLE pulse in det_rst_n");
    expect_counters("after the ENABLE pulse in det_rst_n");
    $display("INFO reset_det: running after an ENABLE pulse inside det_rst_n, segment %0d, %0d elements",
             segment, RESTART_ELEMENTS);
  endtask

  // RUN: RESET_APB
  // The sample source stops at the element before the reset, so no beat is left on the port
  // and the element count stays exact.
  task automatic run_reset_apb();
    int        segment;
    int        elements;
    int        stop_at;
    bit [31:0] rdata;

    segment = segment_count > 1 ? 1 : 0;
    elements = segment_elements(segment);
    stop_at = rand_range(8, elements / 2);
    configure(segment);
    write_bundles(segment);
    llr_mode = 2;
    restart_prior_stream(0);
    if (segment_priors(segment))
      queue_priors(segment, 0, elements);
    queue_samples(segment, 0, stop_at);
    wait_samples_taken("elements before apb_rst_n");
    prior_stop_request = 1'b1;
    $display("INFO reset_apb: apb_rst_n asserted after %0d elements, %0d in flight", samples_accepted, inflight.size());

    apb_reset_then_access(ADDR_CLIP, rdata);
    if (rdata[4:0] != CLIP_RESET)
      fail($sformatf("first access after apb_rst_n: CLIP reads %0d, expected %0d", rdata[4:0], CLIP_RESET));
    expect_reset_registers("after apb_rst_n");

    // ENABLE is cleared, so the det_clk side stops and the elements in flight leave.
    wait_drain("elements in flight at apb_rst_n");
    wait_status(STATUS_RUNNING, 1'b0, "after apb_rst_n");
    wait_status(STATUS_IDLE, 1'b1, "after apb_rst_n");
    wait_priors_taken("prior held at apb_rst_n");
    llr_mode = 0;
    expect_counters("after apb_rst_n", 1'b0);

    run_segment(segment);
    expect_counters("after the restart", 1'b0);
  endtask

  // RUN: RESET_BOTH
  // Random traffic first: samples with random gaps, random llr_ready, and in some runs a
  // bundle write burst to the other slot or a drain with the samples stopped.
  task automatic run_reset_both();
    int           segment;
    int           other;
    int           last;
    bit           with_writes;
    bit           draining;
    string        notes;

    last = segment_count - 1;
    segment = rand_range(0, last > 0 ? last - 1 : 0);
    other = -1;
    for (int s = 0; s < segment_count; s++)
      if (segment_bw_count[s] > 0 && bw_list[segment_bw_first[s]][71] != bw_list[segment_bw_first[segment]][71])
        other = s;
    with_writes = other >= 0 && rand_range(0, 1) == 1;
    draining = rand_range(0, 3) == 0;
    llr_mode = 2;
    smp_gap_min = 10;
    smp_gap_max = 25;
    configure(segment);
    write_bundles(segment);
    stream(segment, 0, segment_elements(segment));
    if (with_writes)
      queue_bundles(other);
    det_cycles(rand_range(20, 300));
    if (draining) begin
      smp_stop_request = 1'b1;
      det_cycles(rand_range(1, 60));
    end
    notes = "";
    if (with_writes) notes = {notes, "with bundle writes, "};
    if (draining) notes = {notes, "draining, "};
    $display("INFO reset_both: segment %0d, %s%0d elements accepted, %0d in flight, %0d bundle beats pending",
             segment, notes, samples_accepted, inflight.size(), bw_queue.size());

    // Both resets together, each at its minimum length
    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    bench_det_reset();
    bench_apb_reset();
    repeat (DET_RESET_CYCLES) @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b1;
    #(APB_RESET_CYCLES * APB_PERIOD_NS - DET_RESET_CYCLES * period_ns);
    apb_rst_n = 1'b1;
    apb_first_access = 1'b1;
    smp_gap_max = 0;
    llr_mode = 0;

    expect_reset_registers("after both resets");
    wait_status(STATUS_RUNNING, 1'b0, "after both resets");
    wait_status(STATUS_IDLE, 1'b1, "after both resets");
    expect_counters("after both resets");
    run_segment(last);
    expect_counters("after the segment that follows both resets");
    check_test_mode_resets(last);

    // The design description lists twelve runs, the most that sign-off takes, so this run
    // also carries the release sequence of reset_release and the early configuration below.
    run_reset_release();
    check_configure_in_det_reset();
  endtask

  // RUN: RESET_BOTH, CONFIGURATION BEFORE THE DET_CLK RELEASE
  // Both resets start together and apb_rst_n is released first. CONFIG, CLIP and ENABLE are
  // written while det_rst_n is still low, and the block must start at the det_clk release.
  // No case has CONFIG 0x06 with CLIP 31, so the modes case's segment with CONFIG 0x06
  // (three layers, 16QAM, priors off) and its CLIP of 12 is used.
  localparam bit [4:0] EARLY_CONFIG = 5'h06;

  task automatic check_configure_in_det_reset();
    int segment;
    int first;

    first = segment_count;
    load_case("modes");
    segment = -1;
    for (int s = first; s < segment_count; s++)
      if (segment_config[s] == EARLY_CONFIG && segment < 0) segment = s;
    if (segment < 0) fail_and_end("reset_both: the modes case has no segment with CONFIG 0x06");

    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    bench_det_reset();
    bench_apb_reset();
    #(APB_RESET_CYCLES * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
    apb_first_access = 1'b1;
    apb_write(ADDR_CONFIG, {27'h0, segment_config[segment]});
    apb_write(ADDR_CLIP, {27'h0, segment_clip[segment]});
    apb_write(ADDR_ENABLE, 32'h1);
    det_cycles(20);
    #(0.1);
    det_rst_n = 1'b1;

    wait_status(STATUS_RUNNING, 1'b1, "configured and enabled before det_rst_n release");
    window_prior_enable = 1'b0;
    running_window = 1'b1;
    write_bundles(segment);
    stream(segment, 0, segment_elements(segment) < RESTART_ELEMENTS ? segment_elements(segment) : RESTART_ELEMENTS);
    wait_samples_taken("elements after the early configuration");
    wait_drain("elements after the early configuration");
    expect_counters("after the early configuration");
    $display("INFO reset_both: running after CONFIG 0x%02h and CLIP %0d were written inside det_rst_n, %0d elements",
             segment_config[segment], segment_clip[segment], elements_since_det_reset);
  endtask

  // RUN: RESET_BOTH, TEST_MODE
  // With test_mode at 1 the reset synchronizers are bypassed and each reset follows its pin.
  // smp_ready, prior_ready and apb_pready must then rise with the release itself, before any
  // clock edge. test_mode is cleared only after the synchronizers have released too.
  task automatic check_test_mode_resets(input int segment);
    test_mode = 1'b1;
    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    bench_det_reset();
    bench_apb_reset();
    repeat (DET_RESET_CYCLES) @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b1;
    #(0.01);
    if (!smp_ready || !prior_ready)
      fail($sformatf("test_mode: smp_ready %0b prior_ready %0b right after det_rst_n release, both must be high",
                     smp_ready, prior_ready));
    #(APB_RESET_CYCLES * APB_PERIOD_NS - DET_RESET_CYCLES * period_ns);
    if (apb_pready)
      fail("test_mode: apb_pready high before apb_rst_n release");
    apb_rst_n = 1'b1;
    #(0.01);
    if (!apb_pready)
      fail("test_mode: apb_pready low right after apb_rst_n release, it must follow the pin");
    apb_first_access = 1'b1;
    repeat (APB_SYNC_EDGES + 1) @(posedge apb_clk);
    test_mode = 1'b0;

    expect_reset_registers("after the test_mode resets");
    wait_status(STATUS_RUNNING, 1'b0, "after the test_mode resets");
    wait_status(STATUS_IDLE, 1'b1, "after the test_mode resets");
    expect_counters("after the test_mode resets");
    run_segment(segment);
    expect_counters("after the segment that follows the test_mode resets");
  endtask

  // RUN: RESET_XFER
  // Each rerun sends one element, which starts a counter transfer, and asserts one reset
  // just after det_clk edge offset + 1 counted from the edge that took the element.
  task automatic run_reset_xfer();
    int     elements;
    int     next;
    int     window;
    longint target;

    window = 64;
    elements = segment_elements(0);
    configure(0);
    write_bundles(0);
    next = 0;
    for (int offset = 0; offset < window; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        int count;
        count = samples_accepted;
        stream(0, next, 1);
        next = (next + 1) % elements;
        wait_accepted(count + 1, $sformatf("offset %0d", offset));
        target = last_accept_cycle + 1 + offset;
        while (det_cycle < target) @(posedge det_clk);
        #(0.1);
        if (kind == 0) begin
          apb_reset_now();
          apb_last_end = -1.0;
          wait_drain($sformatf("offset %0d after apb_rst_n", offset));
          expect_counters($sformatf("offset %0d after apb_rst_n", offset), 1'b0);
          configure(0);
        end else begin
          det_rst_n = 1'b0;
          bench_det_reset();
          repeat (DET_RESET_CYCLES) @(posedge det_clk);
          #(0.1);
          det_rst_n = 1'b1;
          expect_counters($sformatf("offset %0d after det_rst_n", offset), 1'b0);
          configure(0);
          write_bundles(0);
        end
      end
    stream(0, next, 1);
    wait_samples_taken("last element");
    wait_drain("last element");
    expect_counters("end of the sweep", 1'b0);
  endtask

  // RUN: RESET_RELEASE
  // Each reset at its minimum length, det_rst_n alone, apb_rst_n alone and both together, with a
  // transfer offered on every port in the first cycle after release. Before each det_clk reset an
  // element is stalled on the LLR port and the probe lane is overwritten, and llr_ready is high
  // from the assertion on. The sample and prior beats offered at release must be taken at edge 6
  // and dropped, because the block is stopped, and the bundle write beat at edge 7, where it
  // restores the probe lane ahead of the rest of the segment's bundles. An APB write set up at
  // apb_rst_n release must complete at the third apb_clk edge and hold. Nothing may leave the
  // LLR port until a new element has passed.
  localparam int RELEASE_ELEMENTS = 8;

  int          release_segment_used;
  int          release_probe_index;
  logic [75:0] release_probe;
  logic [75:0] release_corrupt;
  int          release_next;

  // Stalls an element on the LLR port and overwrites the probe lane.
  task automatic stall_before_reset(input string what);
    int waited;
    llr_mode = 3;
    stream(release_segment_used, release_next, 2);
    release_next = release_next + 2;
    wait_samples_taken({what, ": elements before the reset"});
    det_cycles(SLOT_REUSE_CYCLES);
    bw_queue.push_back(release_corrupt);
    wait_bundles_written();
    waited = 0;
    while (!llr_valid) begin
      @(posedge det_clk);
      waited = waited + 1;
      if (waited > 400) fail_and_end($sformatf("%s: no LLR beat stalled on the port within 400 cycles", what));
    end
  endtask

  // Releases apb_rst_n now, with a CONFIG write set up in the first apb_clk cycle after it.
  task automatic apb_release_with_write(input bit [4:0] config_value);
    apb_rst_n = 1'b1;
    apb_first_access = 1'b1;
    apb_first_done_edge = -1;
    apb_last_end = $realtime;
    apb_write(ADDR_CONFIG, {27'h0, config_value});
    if (apb_first_done_edge != APB_SYNC_EDGES + 1)
      fail($sformatf("CONFIG write set up at apb_rst_n release completed at apb_clk edge %0d, expected %0d",
                     apb_first_done_edge, APB_SYNC_EDGES + 1));
  endtask

  // Asserts det_rst_n for the minimum length and puts a sample beat, two prior beats and the
  // probe write on the ports for the first cycle after release. Every other bundle beat of the
  // segment follows the probe, as the estimator rewrites its slots after a reset. With_apb
  // asserts apb_rst_n at the same time and releases it after its own minimum length.
  task automatic det_reset_with_offers(input bit with_apb, input bit [4:0] config_value);
    int discarded;
    discarded = discarded_samples;

    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b0;
    bench_det_reset();
    if (with_apb) begin
      apb_rst_n = 1'b0;
      bench_apb_reset();
    end
    llr_mode = 0;
    repeat (2) @(posedge det_clk);
    offer_at_release = 1'b1;
    restart_prior_stream(0);
    queue_samples(release_segment_used, 0, 1, 1'b1);
    if (segment_priors(release_segment_used))
      queue_priors(release_segment_used, 0, 1);
    bw_queue.push_back(release_probe);
    for (int i = 0; i < segment_bw_count[release_segment_used]; i++)
      if (i != release_probe_index) bw_queue.push_back(bw_list[segment_bw_first[release_segment_used] + i][75:0]);
    repeat (DET_RESET_CYCLES - 2) @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b1;

    if (with_apb) begin
      #(APB_RESET_CYCLES * APB_PERIOD_NS - DET_RESET_CYCLES * period_ns);
      apb_release_with_write(config_value);
    end else begin
      // The APB side is not reset, so software clears ENABLE at once without wait states.
      apb_write(ADDR_ENABLE, 32'h0);
    end

    det_cycles(20);
    wait_offer_taken("beats offered at det_rst_n release");
    wait_bundles_written();
    offer_at_release = 1'b0;
    if (first_smp_ready != REGION_RELEASE_EDGE + 1 || first_prior_ready != REGION_RELEASE_EDGE + 1)
      fail($sformatf("smp_ready first high at edge %0d and prior_ready at edge %0d after det_rst_n release, both expected at %0d",
                     first_smp_ready, first_prior_ready, REGION_RELEASE_EDGE + 1));
    if (first_smp_take != REGION_RELEASE_EDGE + 1 || first_prior_take != REGION_RELEASE_EDGE + 1)
      fail($sformatf("sample beat taken at edge %0d and prior beat at edge %0d after det_rst_n release, both expected at %0d",
                     first_smp_take, first_prior_take, REGION_RELEASE_EDGE + 1));
    if (first_bw_ready != BW_FIRST_EDGE || first_bw_take != BW_FIRST_EDGE)
      fail($sformatf("bw_ready first high at edge %0d, write beat taken at edge %0d after det_rst_n release, both expected at %0d",
                     first_bw_ready, first_bw_take, BW_FIRST_EDGE));
    if (discarded_samples != discarded + 1)
      fail($sformatf("%0d samples taken and dropped after det_rst_n release, expected 1", discarded_samples - discarded));
    if (prior_beats_taken != 2)
      fail($sformatf("%0d prior beats taken after det_rst_n release, expected 2", prior_beats_taken));
    if (first_llr_valid >= 0)
      fail($sformatf("llr_valid high at edge %0d after det_rst_n release with no element accepted", first_llr_valid));
    $display("INFO reset_release: sample beat taken at edge %0d, prior beat at edge %0d, bundle write at edge %0d after det_rst_n release",
             first_smp_take, first_prior_take, first_bw_take);
  endtask

  // Sets ENABLE without writing CONFIG, so the elements run on the value written last.
  task automatic enable_and_run(input string what);
    apb_write(ADDR_ENABLE, 32'h1);
    wait_status(STATUS_RUNNING, 1'b1, what);
    window_prior_enable = segment_priors(release_segment_used);
    running_window = 1'b1;
    stream(release_segment_used, 0, RELEASE_ELEMENTS);
    release_next = RELEASE_ELEMENTS;
    wait_samples_taken(what);
    wait_drain(what);
  endtask

  task automatic run_reset_release();
    bit [4:0] config_value;

    release_segment_used = segment_count > 1 ? 1 : 0;
    if (!segment_priors(release_segment_used)) fail_and_end("reset_release needs a segment with priors");
    if (segment_elements(release_segment_used) < RELEASE_ELEMENTS + 6)
      fail_and_end("reset_release: segment too short");
    release_probe_index = pick_probe_record(release_segment_used);
    if (release_probe_index < 0) fail_and_end("reset_release: no bundle write of the first element's bundle");
    release_probe = bw_list[segment_bw_first[release_segment_used] + release_probe_index][75:0];
    release_corrupt = {release_probe[75:64], ~release_probe[63:0]};
    config_value = segment_config[release_segment_used];
    release_next = 0;
    configure(release_segment_used);
    write_bundles(release_segment_used);

    // det_rst_n alone
    stall_before_reset("det_rst_n alone");
    det_reset_with_offers(1'b0, config_value);
    wait_status(STATUS_RUNNING, 1'b0, "after det_rst_n alone");
    enable_and_run("after det_rst_n alone");
    expect_counters("after det_rst_n alone");

    // apb_rst_n alone, with the elements of a short stream still in flight
    stream(release_segment_used, release_next, 4);
    release_next = release_next + 4;
    wait_samples_taken("elements before apb_rst_n");
    close_running_window();
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b0;
    bench_apb_reset();
    #(APB_RESET_CYCLES * APB_PERIOD_NS);
    apb_release_with_write(config_value);
    expect_register(ADDR_CONFIG, config_value, "CONFIG written at apb_rst_n release");
    expect_register(ADDR_CLIP, CLIP_RESET, "CLIP after apb_rst_n alone");
    expect_register(ADDR_ENABLE, 32'h0, "ENABLE after apb_rst_n alone");
    wait_drain("elements in flight at apb_rst_n");
    wait_status(STATUS_RUNNING, 1'b0, "after apb_rst_n alone");
    wait_status(STATUS_IDLE, 1'b1, "after apb_rst_n alone");
    expect_counters("after apb_rst_n alone", 1'b0);
    enable_and_run("after apb_rst_n alone");
    expect_counters("after the run that follows apb_rst_n", 1'b0);

    // Both together
    stall_before_reset("both resets");
    det_reset_with_offers(1'b1, config_value);
    expect_register(ADDR_CONFIG, config_value, "CONFIG written at apb_rst_n release after both resets");
    expect_register(ADDR_CLIP, CLIP_RESET, "CLIP after both resets");
    expect_register(ADDR_ENABLE, 32'h0, "ENABLE after both resets");
    wait_status(STATUS_RUNNING, 1'b0, "after both resets");
    wait_status(STATUS_IDLE, 1'b1, "after both resets");
    enable_and_run("after both resets");
    expect_counters("after both resets");
  endtask

  // RUN: REGS
  task automatic run_regs();
    bit [31:0] rdata;
    bit [7:0]  unmapped [9];
    int        elements;

    unmapped = '{8'h01, 8'h06, 8'h1B, 8'h1C, 8'h20, 8'h24, 8'h40, 8'h80, 8'hFC};

    // Reset values
    expect_reset_registers("after reset");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after reset");
    expect_counters("after reset");

    // Read and write while disabled
    apb_write(ADDR_CONFIG, 32'h1F);
    expect_register(ADDR_CONFIG, 32'h1F, "CONFIG written while disabled");
    apb_write(ADDR_CONFIG, 32'hFFFF_FFEA);
    expect_register(ADDR_CONFIG, 32'h0A, "CONFIG written while disabled");
    apb_write(ADDR_CLIP, 32'hFFFF_FFE5);
    expect_register(ADDR_CLIP, 32'h05, "CLIP written while disabled");

    // Read-only and unmapped
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_ELEMENTS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_LLR_ELEMENTS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_STALLS, 32'hFFFF_FFFF, 1'b1);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i], rdata, 1'b1);
    end
    expect_register(ADDR_ENABLE, 32'h0, "ENABLE after refused writes");
    expect_register(ADDR_CONFIG, 32'h0A, "CONFIG after refused writes");
    expect_register(ADDR_CLIP, 32'h05, "CLIP after refused writes");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after refused writes");
    expect_counters("after refused writes");

    // Running: CONFIG and CLIP refused, ENABLE writable
    configure(0);
    expect_register(ADDR_STATUS, 32'h3, "STATUS while running and idle");
    apb_write(ADDR_CONFIG, {27'h0, ~segment_config[0]}, 1'b1);
    apb_write(ADDR_CLIP, {27'h0, ~segment_clip[0]}, 1'b1);
    apb_write(ADDR_ENABLE, 32'h1);
    expect_register(ADDR_CONFIG, segment_config[0], "CONFIG after a write while enabled");
    expect_register(ADDR_CLIP, segment_clip[0], "CLIP after a write while enabled");
    expect_register(ADDR_ENABLE, 32'h1, "ENABLE while running");

    // Counters over a short stream
    elements = segment_elements(0) < 8 ? segment_elements(0) : 8;
    write_bundles(0);
    smp_gap_min = 10;
    smp_gap_max = 17;
    stream(0, 0, elements);
    wait_samples_taken("regs stream");
    wait_drain("regs stream");
    smp_gap_max = 0;
    expect_counters("after the regs stream");

    close_running_window();
    apb_write(ADDR_ENABLE, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, "ENABLE cleared");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after ENABLE cleared");
  endtask

  // MAIN SEQUENCE
  initial begin : main
    string default_case;

    // Bench state
    fail_count = 0;
    finishing = 1'b0;
    checks_armed = 1'b0;
    det_cycle = 0;
    det_reset_edges = 0;
    det_release_edges = 0;
    apb_release_edges = 0;
    smp_wait = 0;
    smp_gap_min = 0;
    smp_gap_max = 0;
    smp_stop_request = 1'b0;
    prior_stop_request = 1'b0;
    late_priors = 1'b0;
    late_percent = 0;
    prior_stream_first = 0;
    prior_beats_taken = 0;
    llr_mode = 0;
    llr_phase_left = 0;
    llr_phase_ready = 1'b1;
    llr_phase_count = 0;
    llr_stall_total = 0;
    llr_beat = 0;
    llr_first_beat_cycle = -2;
    llr_gap_count = 0;
    llr_beats_checked = 0;
    llr_reference = REF_CASE;
    recorded_differences = 0;
    elements_since_det_reset = 0;
    llr_elements_since_det_reset = 0;
    stalls_since_det_reset = 0;
    discarded_samples = 0;
    samples_accepted = 0;
    last_accept_cycle = -1;
    issue_phase = -1;
    running_window = 1'b0;
    stopped_window = 1'b0;
    window_prior_enable = 1'b0;
    stopped_ready_reported = 1'b0;
    track_interval = 1'b0;
    report_release_write = 1'b0;
    offer_at_release = 1'b0;
    first_smp_ready = -1;
    first_prior_ready = -1;
    first_bw_ready = -1;
    first_llr_valid = -1;
    first_smp_take = -1;
    first_prior_take = -1;
    first_bw_take = -1;
    apb_first_done_edge = -1;
    interval_max = 0;
    interval_min = 1 << 30;
    interval_count = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    latency_count = 0;
    latency_unclean = 0;
    optional_dropped = 0;
    stream_start_time = 0.0;
    stream_end_time = 0.0;
    apb_last_end = -1.0;
    apb_first_access = 1'b0;
    sweep_first = -1;
    bw_gap_max = 0;
    bw_wait = 0;
    bw_offer_edge = 0;
    bw_expect_edge = -1;
    bw_expect_sample = 1'b0;
    smp_expect_edge = -1;
    release_segment = -1;
    release_element = -1;
    release_delay = 0;
    release_sample = 1'b0;
    placements_checked = 0;
    for (int e = 0; e < MAX_ELEMENTS; e++)
      prior_release[e] = -1;

    // Port defaults
    det_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_sos = 1'b0;
    smp_slot = 1'b0;
    smp_bundle = '0;
    bw_valid = 1'b0;
    bw_lane = '0;
    bw_slot = 1'b0;
    bw_bundle = '0;
    bw_data = '0;
    prior_valid = 1'b0;
    prior_data = '0;
    llr_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Options
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    det_high_ns = $floor(period_ns * 500.0) / 1000.0;
    det_low_ns = period_ns - det_high_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
    rng_state = (seed * 32'h9E37_79B1) ^ 32'h5851_F42D;
    if (rng_state == 0) rng_state = 32'h1;
    idle_state = rng_state ^ 32'h2545_F491;
    if (idle_state == 0) idle_state = 32'h1;

    case (test_name)
      "modes", "workload", "backpressure", "gaps", "config_change", "two_jobs", "slot_rewrite":
        default_case = test_name;
      "reset_det", "reset_apb", "reset_both", "reset_xfer", "reset_release", "regs":
        default_case = "resets";
      default:
        fail_and_end($sformatf("unknown test %s", test_name));
    endcase
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    case_file = {case_dir, "/", case_name, ".mem"};
    $display("INFO test %s, case %s, seed %0d, det_clk %0.3f ns", test_name, case_file, seed, period_ns);
    segment_count = 0;
    load_case(case_name);
    if (test_name == "workload") begin
      sweep_first = segment_count;
      load_case("modes");
    end

    // The slicer edge elements put x_Q of 61 in branch 1, where the 256QAM threshold at 60 shows.
    if (test_name == "modes")
      load_case("slicer_edge");

    // Both resets from time zero, released one after the other
    #(60.0);
    @(posedge det_clk);
    #(0.1);
    det_rst_n = 1'b1;
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;
    checks_armed = 1'b1;
    det_cycles(20);

    case (test_name)
      "modes":         run_modes();
      "workload":      run_workload();
      "backpressure":  run_backpressure();
      "gaps":          run_gaps();
      "config_change": run_config_change();
      "two_jobs":      run_two_jobs();
      "slot_rewrite":  run_slot_rewrite();
      "reset_det":     run_reset_det();
      "reset_apb":     run_reset_apb();
      "reset_both":    run_reset_both();
      "reset_xfer":    run_reset_xfer();
      "reset_release": run_reset_release();
      "regs":          run_regs();
      default: ;
    endcase

    // Nothing may come out after the last element
    wait_drain("end of run");
    det_cycles(300);
    if (smp_queue.size() > 0 || prior_queue.size() > 0 || bw_queue.size() > 0)
      fail("sources still hold beats at the end of the run");

    $display("INFO %0d LLR beats checked, %0d elements accepted, latency %0d to %0d cycles on %0d elements (%0d not measured), %0d optional elements discarded",
             llr_beats_checked, samples_accepted - discarded_samples,
             latency_count > 0 ? latency_min : 0, latency_max, latency_count, latency_unclean, optional_dropped);
    if (llr_gap_count > 0)
      fail($sformatf("%0d elements had a gap between their LLR beats with llr_ready high", llr_gap_count));
    if (latency_count > 0 && latency_max != latency_min)
      fail($sformatf("latency is not fixed: %0d to %0d cycles", latency_min, latency_max));
    if (llr_beats_checked == 0)
      fail("no LLR beat was checked");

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
