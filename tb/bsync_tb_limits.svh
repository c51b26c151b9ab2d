// Runs at the limits of the prediction entry, the handover inputs and the replica registers, included in bsync_tb

  // Delays of the two long handovers: 2^18 + 256 samples, and just below the 20-bit top
  localparam int LIMIT_DELAY = 262400;
  localparam int CEILING_DELAY = 1048574;

  // Watchdog limits
  localparam int LIMIT_RUN_US = 1250;
  localparam int CEILING_RUN_US = 700;

  // Blocks that the ceiling handover waits in before the run ends, and the blocks between reads
  localparam int CEILING_BLOCKS = 16;
  localparam int CEILING_READ_BLOCKS = 4;

  // Full-scale bytes on dfe_data while a run watches for them ([0] for -128, [1] for 127)
  bit full_scale_watch = 1'b0;
  bit [1:0] full_scale_seen;

  always @(posedge clk_dfe) begin
    if (full_scale_watch && dfe_valid) begin
      for (int b = 0; b < 8; b++) begin
        if (dfe_data[8 * b +: 8] == 8'h80) full_scale_seen[0] = 1'b1;
        if (dfe_data[8 * b +: 8] == 8'h7F) full_scale_seen[1] = 1'b1;
      end
    end
  end

  // Core reset with the samples stopped. The registers return to their reset values and the
  // sequencer to idle, so the replica registers can be rewritten without meeting a replica in use.
  task automatic limits_idle();
    dfe_enable = 1'b0;
    wait_core(300);
    core_reset_pulse(100.0, 1'b0);
    wait_core(50);
    for (int c = 0; c < CARRIERS; c++) planted[c] = 0;
    dfe_enable = 1'b1;
  endtask

  // A run alone starts from reset. After another run in the same simulation it starts from a
  // core reset instead, because the run before may leave the block tracking.
  task automatic limits_start(bit alone, int limit_us);
    if (alone) begin
      start_run(limit_us);
    end else begin
      watchdog_limit_us = $rtoi($realtime / 1000.0) + limit_us;
      limits_idle();
    end
  endtask

  // One 28-bit register, x^28 + x^3 + 1 as in long_delay, with other output masks and starts
  function automatic void post_register_codes(int lengths[CARRIERS]);
    for (int c = 0; c < CARRIERS; c++) begin
      post_write(REG_TAPS + 16'(8 * c), {31'b0, 1'b1, 2'b0, 14'h2400, 2'b0, 14'h0000});
      post_write(REG_OUTS + 16'(8 * c), {34'b0, 14'(16'h0201 << c), 2'b0, 14'(16'h0090 << c)});
      post_write(REG_START + 16'(8 * c), {34'b0, 14'h1C3A - 14'(5 * c), 2'b0, 14'h0765 + 14'(9 * c)});
      post_write(REG_LENGTH + 16'(8 * c), 64'(lengths[c]));
    end
  endfunction

  function automatic void post_scale_set(bit [15:0] scales[CARRIERS]);
    for (int c = 0; c < CARRIERS; c++) post_write(REG_SCALE + 16'(8 * c), 64'(scales[c]));
  endfunction

  // Every gain and shift at one end of its field: Kd -32768, Kp 32767, Kf -32768, Kr 32767,
  // Kb 32767, Kw -32768; shifts Rd 0, Rp 31, Rf 16, Rr 31, Rb 0, Rw 31
  function automatic void post_limit_gains();
    post_write(TRACK_BASE + 16'd0, {16'h7FFF, 16'h8000, 16'h7FFF, 16'h8000});
    post_write(TRACK_BASE + 16'd1, {32'b0, 16'h8000, 16'h7FFF});
    post_write(TRACK_BASE + 16'd2, {19'b0, 5'd31, 3'b0, 5'd0, 3'b0, 5'd31, 3'b0, 5'd16, 3'b0, 5'd31, 3'b0, 5'd0});
  endfunction

  // The other end of each gain, and shifts that the other sets leave out: Rd at 5, Rf and Rb at 31
  function automatic void post_mirror_gains();
    post_write(TRACK_BASE + 16'd0, {16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF});
    post_write(TRACK_BASE + 16'd1, {32'b0, 16'h7FFF, 16'h8000});
    post_write(TRACK_BASE + 16'd2, {19'b0, 5'd0, 3'b0, 5'd31, 3'b0, 5'd0, 3'b0, 5'd31, 3'b0, 5'd0, 3'b0, 5'd5});
  endfunction

  // The integer delays that the model took at the load must be the ones the run aims at
  function automatic void check_load_delays(longint expected[CARRIERS]);
    for (int c = 0; c < CARRIERS; c++) begin
      if (model.load_values.delay_int[c] != expected[c]) begin
        fail($sformatf("stimulus: carrier %0d loaded with delay %0d, the run aims at %0d", c,
                       model.load_values.delay_int[c], expected[c]));
      end
    end
  endfunction

  // The pilot takes the replica codes from the model once the load is seen. Building a code of
  // a million chips takes about a quarter of a second, and the pilot needs it only from the
  // replica's start, which comes at least 102 words after the load in these runs.
  function automatic void take_model_codes();
    for (int c = 0; c < CARRIERS; c++) signal_code[c] = model.code[c];
  endfunction

  // Delay state of a carrier in the tracking memory, as the model holds it
  function automatic longint delay_state(int carrier);
    return longint'(model.track[9 + 2 * carrier][51:32]);
  endfunction

  // A search slip that carries the delay state past the code's length must have wrapped it
  function automatic void check_delay_wrapped(int carrier);
    if (delay_state(carrier) >= LAGS) begin
      fail($sformatf("stimulus: carrier %0d's delay state %0d did not wrap", carrier, delay_state(carrier)));
    end
  endfunction

  // Slips of the latest update, and whether both ends of -8 to 7 have been seen
  bit [1:0] slip_ends_seen;

  function automatic void note_slips();
    for (int c = 0; c < CARRIERS; c++) begin
      if (model.writeback_slip[c] == -8) slip_ends_seen[0] = 1'b1;
      if (model.writeback_slip[c] == 7) slip_ends_seen[1] = 1'b1;
    end
    note($sformatf("update %0d slips %0d %0d %0d %0d, delay states %0d %0d %0d %0d", model.updates_sent,
                   model.writeback_slip[0], model.writeback_slip[1], model.writeback_slip[2], model.writeback_slip[3],
                   delay_state(0), delay_state(1), delay_state(2), delay_state(3)));
  endfunction

  function automatic void post_peak_lags();
    for (int c = 0; c < CARRIERS; c++) begin
      post_lags(c, 0, 0);
      post_lags(c, planted[c] + HALF_LAGS, planted[c] + HALF_LAGS);
      post_lags(c, LAGS - 1, LAGS - 1);
    end
  endfunction

  // Delay of 2^18 + 256 samples with codes longer than it on three carriers, and a fourth whose
  // delay wraps once to 2^17 - 1. Carrier 1's code is 10 chips longer than its delay, so its
  // search slip of +20 wraps the delay state to 10.
  task automatic run_delay_limits(bit alone);
    int lengths[CARRIERS];
    bit [15:0] scales[CARRIERS];
    longint delays[CARRIERS];
    limits_start(alone, LIMIT_RUN_US);

    lengths = '{1048575, LIMIT_DELAY + 10, LIMIT_DELAY + 3000, LIMIT_DELAY - 131071};
    delays = '{LIMIT_DELAY, LIMIT_DELAY, LIMIT_DELAY, 131071};
    scales = '{16'hFFFF, 16'h0000, 16'h8000, 16'h4000};
    post_register_codes(lengths);
    post_scale_set(scales);
    post_mirror_gains();

    // The table's last entry. The top offset and the lowest delay rate take 2^18 (1,024
    // samples) off delay0, and the lowest Doppler rate takes the Doppler below -2^31, so it
    // wraps to 2^31 - 2^18.
    post_entry(7 * 32 + 31, ring_queue::make_entry(longint'(LIMIT_DELAY) * 256 + 262144 + 77, -(64'sd1 <<< 23),
                                                   -(64'sd1 <<< 31), -(64'sd1 <<< 23), 20'hFFFFF));
    ring_sync();
    set_dwell(0);
    set_planted(-HALF_LAGS, 20, HALF_LAGS - 1, -7);
    handover(7, 31, 19'h7FFFF);
    check_load_delays(delays);
    take_model_codes();
    check_handover_latency();
    check_filter_words();
    check_status();

    wait_search_done();
    check_search();
    post_peak_lags();
    post_capture(2, model.dwell_first % 2, 0, 2);
    post_capture(3, model.dwell_first % 2, 126, 2);
    ring_sync();
    wait_updates(1);
    note_slips();
    check_delay_wrapped(1);
    check_filter_words();
    wait_updates(1);
    check_filter_words();
    check_status();
  endtask

  // Three handovers at the other limits, the last of which waits out the run
  task automatic run_delay_ceiling(bit alone);
    int lengths[CARRIERS];
    bit [15:0] scales[CARRIERS];
    longint delays[CARRIERS];
    bit [63:0] search_cycles_before;
    bit [63:0] value;
    longint load_word;
    limits_start(alone, CEILING_RUN_US);

    // The table's first entry with delay0, the delay rate, the offset, the Doppler and its rate
    // at their tops. The delay comes to 2^20 + 1023 samples, which every code's length brings
    // back once. The Doppler wraps from 2^31 - 1 to below -2^31 + 2^18.
    lengths = '{1048575, 1048000, 1047600, 1048500};
    delays = '{1024, 1599, 1999, 1099};
    scales = '{16'h8000, 16'hFFFF, 16'h0001, 16'h7FFF};
    post_register_codes(lengths);
    post_scale_set(scales);
    post_limit_gains();
    post_entry(0, ring_queue::make_entry(64'h0FFF_FFFF, 64'h7F_FFFF, 64'h7FFF_FFFF, 64'h7F_FFFF, 20'h00000));

    // Lag words that no search touches
    for (int c = 0; c < CARRIERS; c++) begin
      post_write(LAG_BASE + 16'(64 * c + LAGS), 64'h5A5A_0000_0000_0001 + 64'(c));
      post_write(LAG_BASE + 16'(64 * c + 63), ~64'(c));
    end
    ring_sync();
    set_dwell(15);
    set_planted(HALF_LAGS - 1, -HALF_LAGS, 9, -15);
    handover(0, 0, 19'h7FFFF);
    check_load_delays(delays);
    take_model_codes();
    check_filter_words();
    wait_search_done();
    check_search();
    post_peak_lags();
    for (int c = 0; c < CARRIERS; c++) begin
      post_lags(c, LAGS, LAGS);
      post_lags(c, 63, 63);
    end
    ring_sync();

    // The gains at their limits drive the slips to -8 and 7
    slip_ends_seen = '0;
    wait_updates(1);
    note_slips();
    check_filter_words();
    wait_updates(1);
    note_slips();
    check_filter_words();
    if (slip_ends_seen != 2'b11) fail($sformatf("stimulus: slips at -8 and 7 seen %b", slip_ends_seen));

    // Codes of the shortest length, and a negative delay of 2 samples that each length brings
    // back once. Carrier 0's slip of +5 and carrier 2's of +23 wrap the delay state. The pilot
    // is clipped at full scale on every byte.
    limits_idle();
    signal_amplitude = 180.0;
    full_scale_seen = '0;
    full_scale_watch = 1'b1;
    lengths = '{128, 128, 1000, 200};
    delays = '{126, 126, 998, 198};
    post_register_codes(lengths);
    post_scales();
    post_gains();
    post_entry(3 * 32 + 16, ring_queue::make_entry(0, -(64'sd1 <<< 23), 0, -(64'sd1 <<< 23), 20'h80001));
    ring_sync();
    set_dwell(1);
    set_planted(5, -HALF_LAGS, HALF_LAGS - 1, 0);
    handover(3, 16, 19'd1024);
    check_load_delays(delays);
    take_model_codes();
    wait_search_done();
    check_search();
    post_peak_lags();
    ring_sync();
    wait_updates(1);
    note_slips();
    check_delay_wrapped(0);
    check_delay_wrapped(2);
    check_filter_words();
    post_capture(0, model.dwell_first % 2, 64, 2);
    post_capture(1, model.dwell_first % 2, 0, 1);
    ring_sync();
    full_scale_watch = 1'b0;
    if (full_scale_seen != 2'b11) fail($sformatf("stimulus: full-scale bytes -128 and 127 on dfe_data seen %b", full_scale_seen));
    signal_amplitude = 40.0;

    // Delay of 2^20 - 2 samples on three carriers with codes of 2^20 - 1 chips, and one that
    // wraps to 2^19 - 3 with a code of 2^19 + 1. Its search lies some 4 ms away, beyond the
    // run, so the run checks the load and that nothing starts while the replicas count down.
    limits_idle();
    lengths = '{1048575, 1048575, 1048575, 524289};
    delays = '{CEILING_DELAY, CEILING_DELAY, CEILING_DELAY, CEILING_DELAY - 524289};
    post_register_codes(lengths);
    post_scales();
    post_entry(5 * 32 + 20, ring_queue::make_entry(longint'(CEILING_DELAY) * 256 + 255, 0, 64'h0040_0000, 0, 20'h0));
    ring_sync();
    set_dwell(2);
    reg_read(REG_SEARCH_CYCLES, search_cycles_before);
    handover(5, 20, 19'd0);
    check_load_delays(delays);
    take_model_codes();
    check_handover_latency();
    check_filter_words();
    load_word = model.load_word;
    for (int block = 0; block < CEILING_BLOCKS; block += CEILING_READ_BLOCKS) begin
      wait_word(load_word + longint'(block + CEILING_READ_BLOCKS) * BLOCK_WORDS);
      check_status();
      reg_read(REG_SEARCH_CYCLES, value);
      if (value[15:0] != search_cycles_before[15:0]) begin
        fail($sformatf("SEARCH_CYCLES moved from %0d to %0d while the replicas count down", search_cycles_before[15:0],
                       value[15:0]));
      end
      for (int c = 0; c < CARRIERS; c++) post_read(REG_PEAK + 16'(c));
      post_lags(block / CEILING_READ_BLOCKS % CARRIERS, 0, 0);
      post_capture(block / CEILING_READ_BLOCKS % CARRIERS, 0, 0, 1);
      post_capture(block / CEILING_READ_BLOCKS % CARRIERS, 1, 127, 1);
      post_read(TRACK_BASE + 16'(9 + 2 * (block / CEILING_READ_BLOCKS % CARRIERS)));
      ring_sync();
    end
    note($sformatf("ceiling handover: %0d words after the load, replica positions %0d %0d %0d %0d, dwell due at block %0d",
                   model.word_count - load_word, model.position[0], model.position[1], model.position[2],
                   model.position[3], model.dwell_first));
  endtask
