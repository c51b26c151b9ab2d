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

  // Short clk_dfe periods fill the FIFO, so the words presented at full are dropped and counted
  // and end any tracking. Words sent until the FIFO has drained again may be lost.
  localparam real BURST_HALF_NS = 0.1;

  task automatic dfe_burst_start(real half_ns);
    dfe_may_until_edge = 32'h7FFF_FFFF;
    fifo_drops_open = 1'b1;
    signal_counting = 1'b1;
    dfe_half_ns = half_ns;
  endtask

  // A pause in the words drains the FIFO at once. The first word after it carries the count of
  // the last words dropped.
  task automatic dfe_burst_stop();
    dfe_half_ns = 2.0;
    @(negedge clk_dfe);
    dfe_enable = 1'b0;
    wait_core(120);
    dfe_enable = 1'b1;
    @(negedge clk_dfe);
    dfe_may_until_edge = dfe_edge;
    signal_counting = 1'b0;
    wait_core(40);
    fifo_drops_open = 1'b0;
  endtask

  task automatic dfe_burst(real half_ns, real length_ns);
    dfe_burst_start(half_ns);
    #(length_ns);
    dfe_burst_stop();
  endtask

  // Clears of DROPS in bursts that drop words at every word the core takes, one every four edges.
  // The clear's own edge follows the edge after the request's last byte by a fixed count, give or
  // take one, so stepping that edge through the four phases of the word grid puts some clear at
  // the edge of a counted word. The first clear uses the burst that is running.
  task automatic clear_drops_sweep(int steps);
    int start;
    int phase;
    int phases_seen;
    int request_edge;
    int response_edge;
    bit [63:0] value;
    phases_seen = 0;
    for (int step = 0; step < steps; step++) begin
      if (step > 0) begin
        dfe_burst_start(BURST_HALF_NS);
        wait_core(300);
      end

      // Ten and a half edges to a clk_cfg cycle make three phases repeat for a while
      start = cfg_edge + 3;
      for (int tries = 0; tries < 40; tries++) begin
        if (positive_mod(core_edge_at_cfg_edge(start + 11) + 1 - splitter_edge_latest, 4) == step % 4) break;
        start++;
      end
      ring_job(JOB_WRITE, NODE_ID, OP_WRITE, REG_DROPS, 64'(step), 12, start, 1'b0);
      request_edge = job_first_core;
      response_edge = job_last_core;
      phase = positive_mod(request_edge - splitter_edge_latest, 4);
      phases_seen |= 1 << phase;
      dfe_burst_stop();
      reg_read(REG_DROPS, value);
      note($sformatf("DROPS clear %0d in a burst: request edge %0d, word grid phase %0d, response edge %0d, DROPS %0d",
                     step, request_edge, phase, response_edge, value[15:0]));
    end
    if (phases_seen != 4'hF) fail($sformatf("stimulus: DROPS clears at word grid phases %b only", phases_seen));
  endtask

  // Clears of OVERRUNS at updates that replace all four pending words, with corr_ready low.
  // Neither the clear's edge nor the overruns' edges show at the ports, so the sweep steers each
  // request by the last outcome: four fields at 1 mean that the clear came first, four at 0 that
  // it came last, and a mix that it met them. Only every other update gets a clear, so that each
  // field holds a count when the clear arrives. The latency is the width of a register access's
  // edge window.
  task automatic clear_overruns_sweep(int steps, int latency);
    int words_due;
    int low;
    int high;
    int target;
    int offset;
    int best;
    int start;
    int gap;
    int words_left;
    int dump_predicted;
    int request_edge;
    int response_edge;
    int hits;
    bit [3:0] met;
    bit [63:0] value;
    int cleared;

    // With the port free, the first word after a dump shows when the update hands out its words
    wait_updates(1);
    wait_core(WORDS_DUE_EDGES);
    words_due = corr_present_edge[0] - model.update_dump_edge;
    wait_index(500, 600);
    ready_request = 1'b0;
    wait_updates(2);

    // The last offset of the request edge from dump + words_due at which the clear still comes
    // before all four overruns lies in low to high. Each overrun then takes about one edge, and
    // the sweep aims at the middle of the four.
    low = -latency - 8;
    high = 8;
    hits = 0;
    met = '0;
    for (int step = 0; step < steps; step++) begin
      wait_updates(1);
      wait_index(900, 900);
      words_left = BLOCK_WORDS - 1 - int'((model.word_count - 1) % BLOCK_WORDS);
      dump_predicted = splitter_edge_latest + int'($floor(real'(words_left) * 4.0 / (core_low_ns + core_high_ns))) + 3 +
                       DUMP_AFTER_SPLITTER;

      // A clk_cfg cycle is ten and a half edges, so a gap of one or two words, each of which
      // delays the dump by four edges, brings the request within about an edge of the target
      target = (low + high) / 2 + CARRIERS / 2;
      best = 1 << 30;
      start = 0;
      gap = 0;
      for (int words = 0; words < 3; words++) begin
        for (int candidate = cfg_edge + 3; candidate < cfg_edge + 80; candidate++) begin
          offset = core_edge_at_cfg_edge(candidate + 11) + 1 - (dump_predicted + words_due) -
                   int'($floor(real'(words) * 4.0 / (core_low_ns + core_high_ns)));
          if ((offset > target ? offset - target : target - offset) < best) begin
            best = (offset > target ? offset - target : target - offset);
            start = candidate;
            gap = words;
          end
        end
      end
      if (gap > 0) begin
        @(negedge clk_dfe);
        dfe_enable = 1'b0;
        repeat (gap) @(negedge clk_dfe);
        dfe_enable = 1'b1;
      end
      ring_job(JOB_WRITE, NODE_ID, OP_WRITE, REG_OVERRUNS, 64'(step), 12, start, 1'b0);
      request_edge = job_first_core;
      response_edge = job_last_core;
      wait_index(200, 600);
      offset = request_edge - (model.update_dump_edge + words_due);
      reg_read(REG_OVERRUNS, value);

      cleared = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (value[16 * c +: 16] == 16'd0) cleared++;
      end
      if (cleared == 0) begin
        if (offset > low) low = offset;
      end else if (cleared == CARRIERS) begin
        if (offset - CARRIERS < high) high = offset - CARRIERS;
      end else begin
        hits++;
        met |= 1 << cleared;
        low = offset - cleared - 1;
        high = offset - cleared + 1;
      end
      if (low > high) begin
        low = low - 4;
        high = high + 4;
      end
      note($sformatf("OVERRUNS clear %0d: request %0d edges off a free port's first word (aim %0d, gap %0d words), response %0d edges later, OVERRUNS %h",
                     step, offset, target, gap, response_edge - request_edge, value));
    end
    if (hits == 0) fail("stimulus: no OVERRUNS clear met the overruns of an update");
    note($sformatf("OVERRUNS clears that met an update's overruns: %0d of %0d, seen with 1, 2, 3 fields cleared: %b %b %b",
                   hits, steps, met[1], met[2], met[3]));
  endtask

  // Writes to the read-only registers other than the counters: each reads the same before and
  // after. STATUS is compared in its fields, because its block count moves.
  task automatic check_read_only_writes();
    bit [15:0] addresses[8];
    bit [63:0] mask;
    bit [63:0] value_before;
    bit [63:0] value_after;
    addresses = '{REG_ID, REG_STATUS, REG_HO_LATENCY, REG_SEARCH_CYCLES, REG_PEAK, REG_PEAK + 16'd1, REG_PEAK + 16'd2,
                  REG_PEAK + 16'd3};
    foreach (addresses[i]) begin
      mask = (addresses[i] == REG_STATUS) ? 64'h0000_0000_0000_FFFF : '1;
      reg_read(addresses[i], value_before);
      reg_write(addresses[i], ~value_before);
      reg_read(addresses[i], value_after);
      if ((value_after & mask) != (value_before & mask)) begin
        fail($sformatf("write of %h to read-only %h changed it from %h to %h", ~value_before, addresses[i], value_before,
                       value_after));
      end
    end

    // Unlisted addresses that share the counters' low bits
    reg_write(16'h0083, '1);
    reg_write(16'h0084, '1);
    reg_write(16'h0103, '1);
    reg_write(16'h0104, '1);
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
