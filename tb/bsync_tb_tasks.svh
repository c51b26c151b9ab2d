// Reset, configuration and check steps, included in bsync_tb

  int search_cycles_max = 0;
  int handover_cycles_read = -1;
  int watchdog_limit_us = 200;

  always begin
    #1000.0;
    if ($realtime > watchdog_limit_us * 1000.0) begin
      fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_limit_us));
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void post_entry(int entry, bit [127:0] value);
    ring.entry(entry, value);
  endfunction

  // Waits on the model's word count, which follows dmd_*
  task automatic wait_word(longint target);
    while (model.word_count < target) @(negedge clk_core);
  endtask

  task automatic wait_index(int low, int high);
    @(negedge clk_core);
    while (model.word_count % BLOCK_WORDS < low || model.word_count % BLOCK_WORDS > high) @(negedge clk_core);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Resets
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = 0;
    cfg_reset_edge = 0;
    cfg_in_frame = 1'b0;
    cfg_in_data = '0;
    dfe_valid = 1'b0;
    dfe_data = '0;
    ho_strobe = 1'b0;
    ho_beam = '0;
    ho_time = '0;
    corr_ready = 1'b1;
    #60.0;

    // The core leaves reset last, so that it never sees the other resets on their own
    @(negedge clk_dfe);
    rst_dfe_n = 1'b1;
    dfe_release_edge = dfe_edge + 1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_release_edge = cfg_edge + 1;
    cfg_in_reset = 1'b0;
    #20.0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_edge = core_edge + 1;
    core_in_reset = 1'b0;
    #120.0;
  endtask

  function automatic void all_words_may();
    for (int i = 0; i < sent.size(); i++) sent[i].policy = WORD_MAY;
  endfunction

  // Core reset alone; "traffic" says whether words arrive meanwhile and so are counted as dropped
  task automatic core_reset_pulse(real low_ns, bit traffic);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = core_edge;
    gate_core_reset();
    model.reset();
    all_words_may();
    discard_edges.delete();
    core_drops_pending = traffic;
    #(low_ns);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    core_release_edge = core_edge + 1;
    core_in_reset = 1'b0;
    dfe_may_until_edge = dfe_edge + 8;
  endtask

  task automatic dfe_reset_pulse(real low_ns);
    @(negedge clk_dfe);
    #0.5;
    rst_dfe_n = 1'b0;
    dfe_reset_core_edge = core_edge;
    gate_dfe_reset();
    dfe_reset_window = 1'b1;
    dfe_release_edge = 0;
    all_words_may();
    #(low_ns);
    @(posedge clk_dfe);
    #1.0;
    rst_dfe_n = 1'b1;
    dfe_release_edge = dfe_edge + 1;
  endtask

  task automatic cfg_reset_pulse(real low_ns);
    rst_cfg_n = 1'b0;
    cfg_in_reset = 1'b1;
    cfg_reset_edge = cfg_edge;
    gate_cfg_reset(1'b0);
    #(low_ns);
    @(posedge clk_cfg);
    #1.0;
    rst_cfg_n = 1'b1;
    cfg_release_edge = cfg_edge + 1;
    cfg_in_reset = 1'b0;
    gate_cfg_reset(1'b1);
  endtask

  // Pilot codes
  function automatic void post_gold_codes();
    bit [13:0] phase_taps[CARRIERS];
    phase_taps[0] = 14'h022;
    phase_taps[1] = 14'h044;
    phase_taps[2] = 14'h088;
    phase_taps[3] = 14'h110;
    for (int c = 0; c < CARRIERS; c++) begin
      // G1 = 1 + x^3 + x^10 and G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, length 1023
      post_write(REG_TAPS + 16'(8 * c), {31'b0, 1'b0, 2'b0, 14'h3A6, 2'b0, 14'h204});
      post_write(REG_OUTS + 16'(8 * c), {34'b0, phase_taps[c], 2'b0, 14'h200});
      post_write(REG_START + 16'(8 * c), {34'b0, 14'h3FF, 2'b0, 14'h3FF});
      post_write(REG_LENGTH + 16'(8 * c), 64'd1023);
    end
  endfunction

  // One 28-bit register, x^28 + x^3 + 1, cut to lengths above 6,000
  function automatic void post_long_codes();
    for (int c = 0; c < CARRIERS; c++) begin
      post_write(REG_TAPS + 16'(8 * c), {31'b0, 1'b1, 2'b0, 14'h2400, 2'b0, 14'h0000});
      post_write(REG_OUTS + 16'(8 * c), {34'b0, 14'(1 << (3 + c)), 2'b0, 14'(1 << c)});
      post_write(REG_START + 16'(8 * c), {34'b0, 14'h0ABC + 14'(c), 2'b0, 14'h1234 + 14'(7 * c)});
      post_write(REG_LENGTH + 16'(8 * c), 64'(6100 + 500 * c));
    end
  endfunction

  // Two sets of replica registers that between them use every bit of both registers, joined and
  // separate, on every carrier. Set 1 inverts the output masks and start states of set 0, takes
  // the other feedback taps and swaps joined and separate carriers. The separate registers have
  // maximal-length taps, and each code was checked for low sidelobes within the search window.
  function automatic void post_code_set(int set);
    bit [63:0] taps[2][CARRIERS];
    bit [63:0] outs[2][CARRIERS];
    bit [63:0] starts[2][CARRIERS];
    int lengths[2][CARRIERS];
    taps[0] = '{64'h0_3FE2_2E72, 64'h0_3D2A_25CB, 64'h1_03C9_3B2B, 64'h1_2E64_256F};
    outs[0] = '{64'h1945_09A8, 64'h0607_224C, 64'h2431_34EC, 64'h0AE2_0A2B};
    starts[0] = '{64'h0318_29A9, 64'h254D_1768, 64'h3CA4_07ED, 64'h0822_3F90};
    lengths[0] = '{1000, 1023, 911, 1013};
    taps[1] = '{64'h1_201D_318D, 64'h1_22D5_3A34, 64'h0_3C36_24D4, 64'h0_319B_3A90};
    outs[1] = '{64'h26BA_3657, 64'h39F8_1DB3, 64'h1BCE_0B13, 64'h351D_35D4};
    starts[1] = '{64'h3CE7_1656, 64'h1AB2_2897, 64'h035B_3812, 64'h37DD_006F};
    lengths[1] = '{1019, 957, 1023, 990};
    for (int c = 0; c < CARRIERS; c++) begin
      post_write(REG_TAPS + 16'(8 * c), taps[set][c]);
      post_write(REG_OUTS + 16'(8 * c), outs[set][c]);
      post_write(REG_START + 16'(8 * c), starts[set][c]);
      post_write(REG_LENGTH + 16'(8 * c), 64'(lengths[set][c]));
    end
  endfunction

  function automatic void post_scales();
    post_write(REG_SCALE, 64'h8000);
    post_write(REG_SCALE + 16'd8, 64'h8800);
    post_write(REG_SCALE + 16'd16, 64'h7800);
    post_write(REG_SCALE + 16'd24, 64'h9000);
  endfunction

  // Filter gains: Kd -3, Kp 8192, Kf 4, Kr 1; Kb -1, Kw 1; shifts Rr 4, Rb 2, Rw 6
  function automatic void post_gains();
    post_write(TRACK_BASE + 16'd0, {16'd1, 16'd4, 16'd8192, 16'hFFFD});
    post_write(TRACK_BASE + 16'd1, {32'b0, 16'd1, 16'hFFFF});
    post_write(TRACK_BASE + 16'd2, {19'b0, 5'd6, 3'b0, 5'd2, 3'b0, 5'd4, 3'b0, 5'd0, 3'b0, 5'd0, 3'b0, 5'd0});
  endfunction

  task automatic set_dwell(int blocks);
    reg_write(REG_CONTROL, 64'(blocks));
  endtask

  // Handover through the port
  task automatic strobe(bit [2:0] beam, bit [23:0] time_value);
    @(posedge clk_core);
    #0.1;
    strobe_request_beam = beam;
    strobe_request_time = time_value;
    strobe_request = 1'b1;
    while (strobe_request) @(negedge clk_core);
  endtask

  task automatic handover(bit [2:0] beam, bit [4:0] segment, bit [18:0] offset);
    int loads_before;
    loads_before = loads_seen;
    strobe(beam, {segment, offset});
    while (loads_seen == loads_before) @(negedge clk_core);
    note($sformatf("handover beam %0d: strobe at edge %0d, loaded word %0d, delays %0d %0d %0d %0d, dwell from block %0d",
                   beam, load_strobe_edge, model.load_word, model.load_values.delay_int[0], model.load_values.delay_int[1],
                   model.load_values.delay_int[2], model.load_values.delay_int[3], model.dwell_first));
  endtask

  // The handover interval seen at the port must agree with HO_LATENCY
  task automatic check_handover_latency();
    bit [63:0] value;
    reg_read(REG_HO_LATENCY, value);
    handover_cycles_read = value[7:0];
    note($sformatf("handover: last old-context word at t0+%0d, first new-context word at t0+%0d, HO_LATENCY %0d",
                   load_edge_old - load_strobe_edge, load_edge_new - load_strobe_edge, value[7:0]));
    if (!(load_edge_old - load_strobe_edge < int'(value[7:0]) + 5 && load_edge_new - load_strobe_edge >= int'(value[7:0]) + 5)) begin
      fail($sformatf("port interval t0+%0d to t0+%0d does not fit HO_LATENCY %0d", load_edge_old - load_strobe_edge,
                     load_edge_new - load_strobe_edge, value[7:0]));
    end
  endtask

  // STATUS in the middle of a block, where the state is settled
  task automatic check_status();
    bit [63:0] value;
    int state_after;
    wait_index(200, 500);
    reg_read(REG_STATUS, value);
    state_after = model.expected_state(core_edge);
    if (value[2:0] != 3'(state_at_end) && value[2:0] != 3'(state_after)) begin
      fail($sformatf("STATUS state %0d, expected %0d", value[2:0], state_after));
    end
  endtask

  // Search results of the dwell, once its last search is over
  task automatic wait_search_done();
    wait_word((model.dwell_first + model.dwell_blocks + 1) * BLOCK_WORDS + 24);
  endtask

  task automatic check_search();
    bit [63:0] value;
    for (int c = 0; c < CARRIERS; c++) begin
      if (int'(model.peak[c][5:0]) != planted[c] + HALF_LAGS) begin
        fail($sformatf("stimulus: model peak of carrier %0d at lag %0d, planted %0d", c, model.peak[c][5:0], planted[c] + HALF_LAGS));
      end
      post_read(REG_PEAK + 16'(c));
    end
    reg_read(REG_SEARCH_CYCLES, value);
    note($sformatf("SEARCH_CYCLES %0d, peaks at lags %0d %0d %0d %0d", value[15:0], model.peak[0][5:0],
                   model.peak[1][5:0], model.peak[2][5:0], model.peak[3][5:0]));
    if (value[15:0] < 16'd4096 || value[15:0] > 16'd4352) fail($sformatf("SEARCH_CYCLES %0d outside 4096 to 4352", value[15:0]));
    if (int'(value[15:0]) > search_cycles_max) search_cycles_max = value[15:0];
  endtask

  function automatic void post_lags(int carrier, int first, int last);
    for (int k = first; k <= last; k++) post_read(LAG_BASE + 16'(64 * carrier + k));
  endfunction

  function automatic void post_filter_words();
    for (int i = 8; i <= 17; i++) post_read(TRACK_BASE + 16'(i));
    for (int i = 24; i <= 27; i++) post_read(TRACK_BASE + 16'(i));
  endfunction

  task automatic check_filter_words();
    post_filter_words();
    ring_sync();
  endtask

  task automatic wait_updates(int count);
    int target;
    target = model.updates_sent + count;
    while (model.updates_sent < target) @(negedge clk_core);
  endtask

  // Common start: reset, samples running, codes, scales, gains and predictions
  task automatic start_run(int limit_us);
    watchdog_limit_us = limit_us;
    for (int c = 0; c < CARRIERS; c++) begin
      signal_origin[c] = 0;
      signal_frequency[c] = 0.0011 * real'(c + 1);
      signal_phase[c] = 0.1 * real'(c);
      signal_residual[c] = 1.5e-6 * real'(c - 1);
      planted[c] = 0;
    end
    reset_all();
    dfe_enable = 1'b1;
  endtask

  task automatic standard_setup();
    post_gold_codes();
    post_scales();
    post_gains();
    post_predictions();
    ring_sync();
    set_signal_codes();
  endtask

  function automatic void post_predictions();
    post_entry(1 * 32 + 3, ring_queue::make_entry(76928, -1048576, 64'h0123_4567, 24'h3A5F17, 20'hABCDE));
    post_entry(2 * 32 + 0, ring_queue::make_entry(2000, -4194304, -64'sd23456789, -24'sd3000000, 20'h12345));
    post_entry(3 * 32 + 31, ring_queue::make_entry(1030 * 256, 0, 64'h0300_0000, 24'h000321, 20'h00000));
    post_entry(4 * 32 + 17, ring_queue::make_entry(7 * 256 + 200, 262144, 64'h00A0_0000, 24'h100000, 20'hFFFFF));
    post_entry(6 * 32 + 9, ring_queue::make_entry(40 * 256 + 17, 0, -64'sd5000000, 24'h7FFFFF, 20'h0F0F0));
  endfunction

  task automatic finish_run();
    dfe_enable = 1'b0;
    wait_core(300);
    for (int i = 0; i < sent.size(); i++) begin
      if (sent[i].policy == WORD_MUST) begin
        fail($sformatf("%0d sent words never reached dmd_*", sent.size() - i));
        break;
      end
    end
    if (forwards_expected.size() > 0) fail("forwarded frames missing at the end");
    gate_summary();
    note($sformatf("words sent %0d, seen %0d, skipped %0d, correction words taken %0d, ring transactions %0d, longest ring response %0d cycles",
                   words_sent, words_seen, words_dropped, words_taken.size(), ring_transactions, ring_latency_max));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask
