// Scan shift bench for the det_branch or det_top netlist: every chain from scan_in to scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_DET_TOP
  localparam CHAINS = 21;
`else
  localparam CHAINS = 4;
`endif
  localparam PATTERN = 96;          // walking one, walking zero, random
  localparam MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs stay low and resets stay released. With scan_en and
  // test_mode high every scan flop takes SI and every clock gate is open.
`ifdef SCAN_SHIFT_DET_TOP
  det_top dut (
    .det_clk     (clk),
    .det_rst_n   (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (96'd0),
    .smp_sos     (1'b0),
    .smp_slot    (1'b0),
    .smp_bundle  (7'd0),
    .bw_valid    (1'b0),
    .bw_lane     (4'd0),
    .bw_slot     (1'b0),
    .bw_bundle   (7'd0),
    .bw_data     (64'd0),
    .prior_valid (1'b0),
    .prior_data  (96'd0),
    .llr_ready   (1'b0),
    .apb_clk     (clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'd0),
    .apb_pwdata  (32'd0),
    .smp_ready   (),
    .bw_ready    (),
    .prior_ready (),
    .llr_valid   (),
    .llr_data    (),
    .llr_last    (),
    .llr_sos     (),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  det_branch dut (
    .det_clk     (clk),
    .rst_n       (1'b1),
    .elem_valid  (1'b0),
    .elem_first  (1'b0),
    .elem_addr   (8'd0),
    .elem_data   (256'd0),
    .cand_sym    (20'd0),
    .cand_metric (16'd0),
    .cfg_layers  (2'd0),
    .cfg_mod     (2'd0),
    .store_we    (1'b0),
    .store_lane  (2'd0),
    .store_addr  (8'd0),
    .store_data  (64'd0),
    .res_valid   (),
    .res_data    (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // CHAIN TABLE
  int length [CHAINS];
  int inversions [CHAINS];
  int differs [CHAINS];
  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  string table_file;
  int handle;
  int cycles;

  task automatic read_table();
    int chain, flops, inverted, flag, count, seen;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL no +chains= table");
      $finish;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", table_file);
      $finish;
    end
    seen = 0;
    for (int i = 0; i < CHAINS; i++)
      length[i] = -2;
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %d %d\n", chain, flops, inverted, flag);
      if (count != 4 || chain < 0 || chain >= CHAINS) begin
        $display("FAIL unreadable line in %s", table_file);
        $finish;
      end
      length[chain] = flops;
      inversions[chain] = inverted;
      differs[chain] = flag;
      seen++;
    end
    $fclose(handle);
    if (seen != CHAINS) begin
      $display("FAIL %s has %0d chains, the design %0d", table_file, seen, CHAINS);
      $finish;
    end
  endtask

  // Walking one and walking zero over 16 bits each, then random bits to the
  // end. The random bits come from a local xorshift so that every simulator
  // shifts the same stream.
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic pattern_bit(int cycle);
    if (cycle < 16)
      return (cycle % 4) == (cycle / 4);
    if (cycle < 32)
      return (cycle % 4) != ((cycle - 16) / 4);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  // SHIFT
  // scan_in changes at the falling edge and scan_out is sampled 1 ns later,
  // so the sample of cycle t holds the bit shifted in at cycle t - length,
  // a chain without flops included.
  always #5 clk = ~clk;

  initial begin
    int longest;
    read_table();
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (length[i] > longest)
        longest = length[i];
    cycles = longest + PATTERN + 16;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    for (int t = 0; t < cycles; t++)
      for (int i = 0; i < CHAINS; i++)
        stimulus[i][t] = pattern_bit(t);

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = stimulus[i][t];
      #1;
      for (int i = 0; i < CHAINS; i++)
        response[i][t] = scan_out[i];
    end

    report();
    $display("scan_shift bench done: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

  // CHECK
  // The expected latency and polarity come from the netlist trace. The
  // measured latency is searched independently to help with a failure.
  task automatic measure(input int chain, output int delay, output logic polarity);
    delay = -1;
    polarity = 1'b0;
    for (int start = 0; start + PATTERN <= cycles && delay < 0; start++)
      for (int flip = 0; flip < 2 && delay < 0; flip++) begin
        bit match = 1;
        for (int k = 0; k < PATTERN && match; k++)
          if (response[chain][start + k] !== (stimulus[chain][k] ^ 1'(flip)))
            match = 0;
        if (match) begin
          delay = start;
          polarity = 1'(flip);
        end
      end
  endtask

  task automatic report();
    for (int i = 0; i < CHAINS; i++) begin
      int flops, errors, checked, delay;
      logic invert, polarity;
      string verdict, measured;
      flops = length[i];
      invert = 1'(inversions[i] % 2);
      errors = 0;
      checked = 0;
      if (flops >= 0)
        for (int t = flops; t < cycles; t++) begin
          checked++;
          if (response[i][t] !== (stimulus[i][t - flops] ^ invert))
            errors++;
        end
      measure(i, delay, polarity);
      if (delay < 0)
        measured = "none";
      else if (polarity)
        measured = $sformatf("%0d inverted", delay);
      else
        measured = $sformatf("%0d", delay);
      if (flops == -2)
        verdict = "FAIL not in the table";
      else if (flops < 0)
        verdict = "FAIL broken in the netlist";
      else if (differs[i] != 0)
        verdict = "FAIL length differs from scan_chains.rpt";
      else if (errors != 0)
        verdict = $sformatf("FAIL %0d of %0d bits wrong", errors, checked);
      else
        verdict = "PASS";
      $display("chain %0d length %0d inversions %0d measured %0s checked %0d errors %0d %0s",
               i, flops, inversions[i], measured, checked, errors, verdict);
    end
  endtask

endmodule
