// APB registers on apb_clk and their crossings to and from det_clk.
module det_apb_regs (
  // APB SIDE
  input  wire        apb_clk,
  input  wire        apb_rst,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [7:0]  apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // DET_CLK SIDE
  input  wire        det_clk,
  input  wire        det_rst,
  input  wire        scan_en,
  input  wire        det_idle,
  input  wire        det_running,
  input  wire [31:0] det_elements,
  input  wire [31:0] det_llr_elements,
  input  wire [31:0] det_stalls,
  output wire        enable_sync,
  output wire [4:0]  config_value,     // apb_clk register, read on det_clk under enable_sync
  output wire [4:0]  clip_value
);

  localparam [5:0] ENABLE       = 6'h00;
  localparam [5:0] CONFIG       = 6'h01;
  localparam [5:0] CLIP         = 6'h02;
  localparam [5:0] STATUS       = 6'h03;
  localparam [5:0] ELEMENTS     = 6'h04;
  localparam [5:0] LLR_ELEMENTS = 6'h05;
  localparam [5:0] STALLS       = 6'h06;

  // APB PORT REGISTERS
  // They are not reset, so that an access held through an APB reset
  // completes once pready rises.
  reg        psel_q;
  reg        penable_q;
  reg        write_q;
  reg [5:0]  word_q;
  reg [4:0]  wdata_q;
  reg        unaligned_q;
  reg        pready_d1;

  wire [26:0] unused_pwdata = apb_pwdata[31:5];

  always @(posedge apb_clk) begin
    psel_q      <= apb_psel;
    penable_q   <= apb_penable;
    write_q     <= apb_pwrite;
    word_q      <= apb_paddr[7:2];
    wdata_q     <= apb_pwdata[4:0];
    unaligned_q <= apb_paddr[1:0] != 2'b00;
    pready_d1   <= apb_pready;
  end

  // pready is high whenever the domain is out of reset, so no access waits
  // outside a reset.
  assign apb_pready = ~apb_rst;

  // REGISTERS
  reg       enable_q;
  reg [4:0] config_q;
  reg [4:0] clip_q;
  reg [2:0] reset_age;

  // ENABLE clears at the first edge of an APB reset, CONFIG and CLIP three
  // edges later, so det_clk has stopped before the configuration changes.
  wire clear_config = apb_rst & reset_age[2];

  always @(posedge apb_clk) begin
    reset_age <= {reset_age[1:0], apb_rst};
  end

  // An access completes in this cycle when the last cycle was its setup
  // phase or an access phase that waited.
  wire completing   = psel_q & (~penable_q | ~pready_d1) & ~apb_rst;
  wire write_error  = (word_q >= STATUS) | (enable_q & ((word_q == CONFIG) | (word_q == CLIP)));
  wire write_access = completing & write_q & ~write_error & ~unaligned_q;

  always @(posedge apb_clk) begin
    if (apb_rst)
      enable_q <= 1'b0;
    else if (write_access && word_q == ENABLE)
      enable_q <= wdata_q[0];
  end

  always @(posedge apb_clk) begin
    if (clear_config) begin
      config_q <= 5'd0;
      clip_q   <= 5'd31;
    end else if (write_access) begin
      if (word_q == CONFIG)
        config_q <= wdata_q[4:0];
      if (word_q == CLIP)
        clip_q <= wdata_q[4:0];
    end
  end

  assign config_value = config_q;
  assign clip_value   = clip_q;

  // STATUS
  reg  status_idle_q;
  reg  status_running_q;
  wire idle_sync;
  wire running_sync;

  always @(posedge det_clk) begin
    if (det_rst) begin
      status_idle_q    <= 1'b1;
      status_running_q <= 1'b0;
    end else begin
      status_idle_q    <= det_idle;
      status_running_q <= det_running;
    end
  end

  det_sync u_idle_sync (
    .clk (apb_clk),
    .d   (status_idle_q),
    .q   (idle_sync)
  );

  det_sync u_running_sync (
    .clk (apb_clk),
    .d   (status_running_q),
    .q   (running_sync)
  );

  det_sync u_enable_sync (
    .clk (det_clk),
    .d   (enable_q),
    .q   (enable_sync)
  );

  // COUNTER TRANSFER
  // The APB side asks with a toggle, det_clk copies the counters and answers
  // with its own toggle, and the APB side takes the copy when the two agree.
  // A reset of either side leaves the toggles unequal or equal, and both
  // states lead to a new copy.
  reg         request;
  reg         answer;
  reg  [95:0] det_copy;
  reg  [95:0] apb_copy;
  wire        request_sync;
  wire        answer_sync;

  det_sync u_request_sync (
    .clk (det_clk),
    .d   (request),
    .q   (request_sync)
  );

  det_sync u_answer_sync (
    .clk (apb_clk),
    .d   (answer),
    .q   (answer_sync)
  );

  // The copy loads only where answer toggles, in normal operation and at the
  // first edge after a det_clk reset: during the reset answer is held at 0
  // while request_sync may be 1, and a load then could change det_copy while
  // apb_clk takes it.
  wire det_capture = (request_sync != answer) & ~det_rst;
  wire det_copy_clk;

  det_clock_gate u_det_copy_gate (
    .clk         (det_clk),
    .enable      (det_capture),
    .test_enable (scan_en),
    .gated_clk   (det_copy_clk)
  );

  always @(posedge det_copy_clk) begin
    det_copy <= {det_stalls, det_llr_elements, det_elements};
  end

  always @(posedge det_clk) begin
    if (det_rst)
      answer <= 1'b0;
    else
      answer <= request_sync;
  end

  wire apb_take = answer_sync == request;

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      request  <= 1'b0;
      apb_copy <= 96'd0;
    end else if (apb_take) begin
      request  <= ~request;
      apb_copy <= det_copy;
    end
  end

  // READ DATA AND ERRORS
  // Both are registered from the address pins while psel is high, so they
  // are ready in the access phase that follows the setup phase.
  wire [5:0] word      = apb_paddr[7:2];
  wire       aligned   = apb_paddr[1:0] == 2'b00;
  wire       mapped    = aligned & (word <= STALLS);
  wire       read_only = word >= STATUS;
  wire       locked    = enable_q & ((word == CONFIG) | (word == CLIP));
  wire       error     = ~mapped | (apb_pwrite & (read_only | locked));

  reg [31:0] read_value;

  always @(*) begin
    case (word)
      ENABLE:       read_value = {31'd0, enable_q};
      CONFIG:       read_value = {27'd0, config_q};
      CLIP:         read_value = {27'd0, clip_q};
      STATUS:       read_value = {30'd0, running_sync, idle_sync};
      ELEMENTS:     read_value = apb_copy[31:0];
      LLR_ELEMENTS: read_value = apb_copy[63:32];
      STALLS:       read_value = apb_copy[95:64];
      default:      read_value = 32'd0;
    endcase
  end

  reg pslverr_q;

  always @(posedge apb_clk) begin
    pslverr_q <= apb_psel & error;
    if (apb_psel && !apb_pwrite && !error)
      apb_prdata <= read_value;
    else
      apb_prdata <= 32'd0;
  end

  assign apb_pslverr = pslverr_q & ~apb_rst;

endmodule
