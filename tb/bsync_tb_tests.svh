// Runs of the testbench, included in bsync_tb

  task automatic set_planted(int p0, int p1, int p2, int p3);
    planted[0] = p0;
    planted[1] = p1;
    planted[2] = p2;
    planted[3] = p3;
  endtask

  task automatic check_reset_values();
    post_read(REG_ID);
    post_read(REG_CONTROL);
    post_read(REG_STATUS);
    post_read(REG_DROPS);
    post_read(REG_OVERRUNS);
    post_read(REG_HO_LATENCY);
    for (int c = 0; c < CARRIERS; c++) post_read(REG_PEAK + 16'(c));
    for (int c = 0; c < CARRIERS; c++) begin
      for (int r = 0; r < 5; r++) post_read(REG_TAPS + 16'(8 * c + r));
    end
    ring_sync();
  endtask

  // Capture memory words of the block of the given parity
  function automatic void post_capture(int carrier, int parity, int first, int count);
    for (int a = first; a < first + count; a++) begin
      post_read(CAPTURE_BASE + 16'(16'h0200 * carrier + 2 * (128 * parity + a)));
      post_read(CAPTURE_BASE + 16'(16'h0200 * carrier + 2 * (128 * parity + a) + 1));
    end
  endfunction

  // Sustained workload: a handover, a two-block dwell, its search and several tracking blocks
  task automatic run_workload();
    longint dropped;
    int last_parity;
    start_run(150);
    check_reset_values();
    standard_setup();
    set_dwell(2);
    set_planted(-HALF_LAGS, HALF_LAGS - 1, 0, -1);
    handover(1, 3, 100000);
    check_handover_latency();
    check_status();
    wait_search_done();
    check_search();
    post_lags(0, 0, LAGS - 1);
    post_lags(1, 0, 1);
    post_lags(1, LAGS - 3, LAGS - 1);
    post_lags(2, HALF_LAGS - 2, HALF_LAGS + 2);
    post_lags(3, HALF_LAGS - 4, HALF_LAGS);
    ring_sync();
    last_parity = (model.dwell_first + model.dwell_blocks - 1) % 2;
    post_capture(0, last_parity, 0, 2);
    post_capture(3, last_parity, 125, 3);
    ring_sync();
    check_status();
    wait_updates(1);
    check_status();
    check_filter_words();
    wait_updates(3);
    check_status();
    check_filter_words();
    reg_check(REG_OVERRUNS);
    reg_check(REG_DROPS);

    dfe_enable = 1'b0;
    wait_core(300);
    dropped = 4 * (words_sent - words_seen);
    $display("FIGURE search_cycles %0d", search_cycles_max);
    $display("FIGURE handover_cycles %0d", handover_cycles_read);
    $display("FIGURE dropped_samples %0d", dropped);
    if (dropped != 0) fail($sformatf("%0d samples sent never reached dmd_*", dropped));
    if (model.updates_sent < 4) fail($sformatf("only %0d tracking updates", model.updates_sent));
  endtask

  // Planted delays at both ends and the middle of the window on every carrier
  task automatic run_search_window();
    start_run(130);
    standard_setup();
    set_dwell(1);

    set_planted(HALF_LAGS - 1, 0, -HALF_LAGS, -HALF_LAGS);
    handover(2, 0, 200000);
    wait_search_done();
    check_search();
    post_capture(0, model.dwell_first % 2, 0, 2);
    post_capture(2, model.dwell_first % 2, 63, 2);
    post_capture(3, model.dwell_first % 2, 126, 2);
    ring_sync();

    // Strobe in the last LAGS/2 samples of a block
    set_planted(0, -HALF_LAGS, HALF_LAGS - 1, 0);
    wait_index(1004, 1004);
    handover(3, 31, 0);
    if (model.load_word % BLOCK_WORDS < BLOCK_WORDS - HALF_LAGS) begin
      fail($sformatf("stimulus: loaded word at index %0d, not in the last %0d of its block", model.load_word % BLOCK_WORDS, HALF_LAGS));
    end
    check_status();
    wait_search_done();
    check_search();
    post_capture(1, model.dwell_first % 2, 0, 2);
    post_capture(3, model.dwell_first % 2, 126, 2);
    post_lags(1, 0, 1);
    post_lags(2, LAGS - 2, LAGS - 1);
    ring_sync();

    set_planted(-HALF_LAGS, HALF_LAGS - 1, 0, HALF_LAGS - 1);
    handover(6, 9, 0);
    wait_search_done();
    check_search();
    post_lags(0, 0, 1);
    post_lags(3, LAGS - 2, LAGS - 1);
    ring_sync();
  endtask

  // Two handovers in a row: the second beam's weaker peaks must not lose against the first's energies
  task automatic run_two_handovers();
    start_run(100);
    standard_setup();
    set_dwell(1);
    signal_amplitude = 60.0;
    set_planted(-13, 12, 5, 14);
    handover(1, 3, 100000);
    wait_search_done();
    check_search();

    signal_amplitude = 25.0;
    set_dwell(2);
    set_planted(10, -12, -3, -14);
    handover(6, 9, 0);
    wait_search_done();
    check_search();
    // Lags of the old and the new peaks
    post_lags(0, HALF_LAGS - 13, HALF_LAGS - 13);
    post_lags(0, HALF_LAGS + 10, HALF_LAGS + 10);
    post_lags(1, HALF_LAGS + 12, HALF_LAGS + 12);
    post_lags(1, HALF_LAGS - 12, HALF_LAGS - 12);
    post_lags(2, HALF_LAGS + 5, HALF_LAGS + 5);
    post_lags(2, HALF_LAGS - 3, HALF_LAGS - 3);
    post_lags(3, HALF_LAGS + 14, HALF_LAGS + 14);
    post_lags(3, HALF_LAGS - 14, HALF_LAGS - 14);
    ring_sync();
  endtask

  // Strobes into the filter update, around the write-back word and in a burst
  task automatic run_strobe_offsets();
    int committed;
    longint slip_block;
    int strobe_block_edge;
    bit [63:0] value;
    start_run(190);
    standard_setup();
    set_dwell(1);
    set_planted(3, -5, 7, 0);
    handover(4, 17, 5000);
    wait_search_done();
    check_search();

    // Strobe during the filter update
    wait_updates(1);
    wait_core(30);
    set_planted(-2, 4, 0, 9);
    handover(3, 31, 0);
    check_handover_latency();
    wait_search_done();
    check_search();

    // Strobe just after the write-back word
    wait_updates(1);
    check_filter_words();
    wait_updates(1);
    wait_index(57, 60);
    wait_core(24);
    committed = model.writebacks_committed;
    set_planted(5, 5, -5, -5);
    handover(4, 17, 5000);
    note($sformatf("strobe near the write-back word: write-back %s", model.writebacks_committed > committed ? "committed" : "discarded"));
    wait_search_done();
    check_search();

    // A burst of strobes, then one just before the write-back word
    wait_updates(2);
    wait_index(57, 60);
    wait_core(18);
    committed = model.writebacks_committed;
    strobe(6, {5'd9, 19'd0});
    wait_core(4);
    strobe(1, {5'd3, 19'd100000});
    wait_core(14);
    set_planted(-7, 1, 2, -3);
    handover(4, 17, 5000);
    note($sformatf("burst of strobes near the write-back word: write-back %s", model.writebacks_committed > committed ? "committed" : "discarded"));
    wait_search_done();
    check_search();
    wait_updates(1);
    check_filter_words();

    // A strobe after the dwell's last search and before its slips are committed: the slips die
    // with it, so the next dwell searches around the new delays alone
    set_planted(6, -9, 11, -4);
    handover(2, 0, 200000);
    slip_block = model.dwell_first + model.dwell_blocks + 1;
    wait_word((slip_block - 1) * BLOCK_WORDS + 1000);
    set_planted(-3, 8, -12, 5);
    handover(6, 9, 0);
    strobe_block_edge = block_start_edge;
    reg_read(REG_SEARCH_CYCLES, value);
    note($sformatf("strobe %0d cycles into the block, its search took %0d", load_strobe_edge - strobe_block_edge, value[15:0]));
    if (load_strobe_edge < strobe_block_edge + int'(value[15:0]) + 8 || model.load_word >= slip_block * BLOCK_WORDS) begin
      fail("stimulus: strobe not between the end of the search and the slips' block");
    end
    wait_search_done();
    check_search();
  endtask

  // corr_ready low for three blocks, then a strobe while a word waits on the port
  task automatic run_corr_stall();
    int taken_before;
    start_run(220);
    standard_setup();
    set_dwell(1);
    set_planted(0, 1, -1, 2);
    handover(4, 17, 5000);
    wait_search_done();
    check_search();
    wait_updates(1);

    wait_index(500, 600);
    ready_request = 1'b0;
    wait_updates(1);

    // A tracking memory read that meets the next filter update
    wait_index(986, 988);
    reg_check(TRACK_BASE + 16'd8);
    note($sformatf("tracking memory read at a filter update answered after %0d cycles", job_latency));
    wait_updates(2);
    wait_index(500, 600);
    reg_check(REG_OVERRUNS);

    // Other read-only registers and DROPS ignore writes, and OVERRUNS keeps its counts
    check_read_only_writes();
    reg_write(REG_DROPS, '1);
    reg_check(REG_OVERRUNS);
    wait_index(500, 600);
    taken_before = words_taken.size();
    ready_request = 1'b1;
    wait_core(40);
    if (words_taken.size() - taken_before != 5) begin
      fail($sformatf("%0d words taken after corr_ready rose, expected 5", words_taken.size() - taken_before));
    end
    reg_check(REG_OVERRUNS);
    reg_check(TRACK_BASE + 16'd17);

    // A clear in traffic, away from the updates, then clears that meet an update's overruns
    wait_index(500, 600);
    reg_write(REG_OVERRUNS, 64'hFFFF_FFFF_0000_0000);
    reg_check(REG_OVERRUNS);
    clear_overruns_sweep(8, job_last_core - job_first_core);

    // A clear with no sample and no word queued or presented, so the egress gate opens for the
    // clear alone
    wait_updates(1);
    wait_index(500, 600);
    ready_request = 1'b1;
    wait_core(40);
    dfe_enable = 1'b0;
    wait_core(300);
    if (model.overruns.latest() == 64'd0) fail("stimulus: no overrun counted before the idle clear");
    reg_check(REG_OVERRUNS);
    reg_write(REG_OVERRUNS, '0);
    reg_check(REG_OVERRUNS);
    dfe_enable = 1'b1;

    // A word held on the port survives the strobe; the pending ones do not. The second update
    // leaves overruns for the core reset below.
    wait_index(500, 600);
    ready_request = 1'b0;
    wait_updates(2);
    wait_index(300, 400);
    set_planted(0, 0, 0, 0);
    handover(6, 9, 0);
    taken_before = words_taken.size();
    ready_request = 1'b1;
    wait_core(2000);
    if (words_taken.size() - taken_before != 1) begin
      fail($sformatf("%0d words taken after the strobe, expected the presented one alone", words_taken.size() - taken_before));
    end
    if (words_taken.size() > 0 && words_taken[words_taken.size() - 1][11:9] != 3'd4) begin
      fail("the word taken after the strobe does not carry the old beam");
    end
    check_status();
    reg_check(REG_OVERRUNS);
    reg_check(TRACK_BASE + 16'd1);

    // A core reset with no sample and no word on its way still clears OVERRUNS
    dfe_enable = 1'b0;
    wait_core(300);
    if (model.overruns.latest() == 64'd0) fail("stimulus: no overrun counted before the core reset");
    core_reset_pulse(100.0, 1'b0);
    wait_core(50);
    reg_check(REG_OVERRUNS);
    reg_check(REG_STATUS);
  endtask

  // Accesses to every memory and register with the block idle, framing errors and forwarding
  task automatic run_idle_access();
    bit [7:0] opcode;
    bit [63:0] data;
    frame_t response;
    bit got;
    bit [15:0] unlisted[8];
    bit [15:0] outside[8];

    start_run(80);
    check_reset_values();
    reg_check(REG_SEARCH_CYCLES);

    unlisted = '{16'h0007, 16'h000C, 16'h000F, 16'h0015, 16'h0017, 16'h0030, 16'h0080, 16'h00FF};
    outside = '{16'h0100, 16'h0FFF, 16'h1800, 16'h2200, 16'h3100, 16'h4080, 16'h8000, 16'hFFFF};
    for (int i = 0; i < 8; i++) begin
      reg_check(unlisted[i]);
      reg_check(outside[i]);
    end
    reg_write(16'h0007, 64'h1);
    reg_write(16'h2200, 64'h1);

    // Writes: masks, read-only registers
    reg_write(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFF3);
    reg_check(REG_CONTROL);
    reg_write(REG_TAPS + 16'd8, '1);
    reg_write(REG_OUTS + 16'd16, '1);
    reg_write(REG_START + 16'd24, '1);
    reg_write(REG_LENGTH, '1);
    reg_write(REG_SCALE + 16'd8, '1);
    for (int r = 0; r < 5; r++) reg_check(REG_TAPS + 16'(8 + r));
    reg_check(REG_OUTS + 16'd16);
    reg_check(REG_START + 16'd24);
    reg_check(REG_LENGTH);
    reg_write(REG_ID, 64'h1234);
    reg_write(REG_STATUS, '1);
    reg_write(REG_DROPS, '1);
    reg_write(REG_OVERRUNS, '1);
    reg_write(REG_HO_LATENCY, '1);
    reg_write(REG_SEARCH_CYCLES, '1);
    reg_write(REG_PEAK + 16'd2, '1);
    check_reset_values();

    // Unknown opcodes and frames of the wrong length
    ring_raw(8'h03, REG_ID, '0, opcode, data);
    if (opcode != OP_ERROR) fail($sformatf("opcode 03 answered with %h", opcode));
    ring_raw(OP_READ_RESPONSE, REG_ID, '0, opcode, data);
    if (opcode != OP_ERROR) fail($sformatf("opcode 81 answered with %h", opcode));
    for (int length = 11; length <= 13; length += 2) begin
      ring_send_frame(NODE_ID, OP_READ, REG_CONTROL, '0, length);
      ring_wait(response, got);
      if (!got) fail($sformatf("no response to a frame of %0d bytes", length));
      else if (response.bytes[1] != OP_ERROR) fail($sformatf("frame of %0d bytes answered with %h", length, response.bytes[1]));
    end

    // Memories with their regions idle: a half-0 write waits in staging until half 1 is written
    reg_write(CAPTURE_BASE + 16'h0400 + 16'd154, 64'h0F0F_0F0F_0F0F_0F0F);
    reg_write(CAPTURE_BASE + 16'h0400 + 16'd155, 64'hF0F0_F0F0_F0F0_F0F0);
    reg_write(CAPTURE_BASE + 16'h0400 + 16'd154, 64'h1111_2222_3333_4444);
    reg_check(CAPTURE_BASE + 16'h0400 + 16'd154);
    reg_write(CAPTURE_BASE + 16'h0400 + 16'd155, 64'h5555_6666_7777_8888);
    reg_check(CAPTURE_BASE + 16'h0400 + 16'd154);
    reg_check(CAPTURE_BASE + 16'h0400 + 16'd155);
    reg_write(PREDICT_BASE + 16'd400, 64'h3C3C_3C3C_3C3C_3C3C);
    reg_write(PREDICT_BASE + 16'd401, 64'hC3C3_C3C3_C3C3_C3C3);
    reg_write(PREDICT_BASE + 16'd400, 64'hA5A5_0000_FFFF_0001);
    reg_check(PREDICT_BASE + 16'd400);
    reg_write(PREDICT_BASE + 16'd401, 64'h0123_4567_89AB_CDEF);
    reg_check(PREDICT_BASE + 16'd400);
    reg_check(PREDICT_BASE + 16'd401);
    reg_write(LAG_BASE + 16'h00C5, 64'hDEAD_BEEF_0000_0001);
    reg_write(LAG_BASE + 16'h002F, 64'h8000_0000_0000_0000);
    reg_check(LAG_BASE + 16'h00C5);
    reg_check(LAG_BASE + 16'h002F);
    reg_write(TRACK_BASE + 16'd40, 64'hFEDC_BA98_7654_3210);
    reg_write(TRACK_BASE + 16'd127, 64'h1);
    reg_check(TRACK_BASE + 16'd40);
    reg_check(TRACK_BASE + 16'd127);

    // Frames for other nodes pass one cycle later; one that arrives during a transaction is dropped
    ring_forward(8'h17, OP_WRITE, 16'h0001, 64'h0102_0304_0506_0708, 1'b1);
    ring_forward(8'h43, OP_READ, 16'h4000, '0, 1'b1);
    ring_forward(8'h00, OP_READ_RESPONSE, 16'h0002, 64'h99, 1'b1);
    reg_check(REG_CONTROL);
    ring_send_frame(NODE_ID, OP_READ, REG_ID, '0, 12);
    ring_forward(8'h17, OP_READ, 16'h0005, '0, 1'b0);
    ring_wait(response, got);
    if (!got) fail("no response to the read that a second frame followed");
    else if (response.bytes[1] != OP_READ_RESPONSE || response.bytes[4] != ID_VALUE[7:0]) begin
      fail($sformatf("read that a second frame followed answered with %s", frame_text(response)));
    end
    ring_forward(8'h17, OP_READ, 16'h0006, '0, 1'b1);

    // A strobe with the sequencer idle
    standard_setup();
    set_dwell(1);
    set_planted(9, -9, 13, -13);
    handover(2, 0, 200000);
    wait_search_done();
    check_search();
  endtask

  // Status clear, from release 1.3. It runs alone, or after idle_access in the same simulation.
  localparam int STATUS_CLEAR_US = 200;
  localparam int STATUS_SWEEP_LOW = -20;
  localparam int STATUS_SWEEP_HIGH = 100;

  task automatic run_status_clear(bit alone);
    bit [7:0] opcode;
    bit [63:0] data;
    int losses;
    if (alone) begin
      start_run(STATUS_CLEAR_US);
      standard_setup();
    end else begin
      watchdog_limit_us = $rtoi($realtime / 1000.0) + STATUS_CLEAR_US;
    end
    reg_check(REG_ID);

    // A write while tracking with the bit clear leaves every field
    set_dwell(1);
    set_planted(4, -6, 8, -2);
    handover(4, 17, 5000);
    wait_search_done();
    check_search();
    wait_updates(1);
    status_clear_between_reads(1'b0);

    // Dropped words end the tracking, and a clear in the traffic after them takes the bit away
    status_loss_burst();
    status_clear_between_reads(1'b1);

    // Writes to the other read-only registers, to the counters and to unlisted addresses with
    // STATUS's low bits leave the bit set. Then each read-only register keeps its value through
    // its write, STATUS last, whose write clears the bit.
    status_loss_burst();
    reg_write(REG_ID, '1);
    reg_write(REG_HO_LATENCY, '1);
    reg_write(REG_SEARCH_CYCLES, '1);
    reg_write(REG_PEAK + 16'd1, '1);
    reg_write(REG_DROPS, '1);
    reg_write(REG_OVERRUNS, '1);
    reg_write(16'h0082, '1);
    reg_write(16'h0102, '1);
    reg_check(REG_STATUS);
    check_read_only_writes();
    reg_check(REG_STATUS);

    // With no samples the sequencer's gate closes, and only the clear can open it
    status_loss_burst();
    dfe_enable = 1'b0;
    wait_core(300);
    reg_check(REG_STATUS);
    if (gate_active) begin
      if (bsync_tb_gates::enable_seen[GATE_SEQ]) fail("stimulus: seq gate open before the idle clear");
      else note("seq gate closed before the idle clear");
    end
    reg_write(REG_STATUS, '0);
    reg_check(REG_STATUS);
    dfe_enable = 1'b1;
    wait_core(200);

    // Clears at and around the edge of a loss
    status_clear_sweep(STATUS_SWEEP_LOW, STATUS_SWEEP_HIGH);

    // A strobe still clears the bit. A dfe reset in the dwell of that handover sets it again,
    // and a clear in the traffic after the reset takes it away.
    status_loss_burst();
    reg_check(REG_STATUS);
    set_planted(-3, 5, 0, 9);
    handover(1, 3, 100000);
    reg_check(REG_STATUS);
    wait_word(model.dwell_first * BLOCK_WORDS + 200);
    dfe_reset_pulse(100.0);
    wait_core(400);
    status_clear_between_reads(1'b1);

    // Cfg resets that meet a write to STATUS
    status_cfg_reset_sweep();

    // A write to STATUS in the first ring cycle after each reset alone clears the bit. A cfg reset
    // leaves the bit set, and its node takes a frame from the third edge after the release.
    status_loss_burst();
    reg_check(REG_STATUS);
    cfg_reset_pulse(60.0);
    status_write_at(cfg_release_edge + 2, "cfg");
    reg_check(REG_STATUS);

    // A dfe reset sets the bit
    wait_core(200);
    losses = model.losses;
    dfe_reset_pulse(100.0);
    status_write_at(cfg_edge_after(dfe_reset_end()), "dfe");
    if (model.losses == losses) fail("stimulus: no loss from the dfe reset before the STATUS write");
    reg_check(REG_STATUS);

    // A core reset in traffic clears the bit, and its dropped words are no loss. A dfe reset once
    // the first word after it has come sets the bit again before the write reaches the core.
    wait_core(200);
    losses = model.losses;
    core_reset_pulse(300.0, 1'b1, 1'b1);
    fork
      status_write_at(cfg_edge_after(core_reset_end()), "core");
      begin
        while (core_drops_pending) @(negedge clk_core);
        dfe_reset_pulse(40.0);
      end
    join
    if (model.losses == losses) fail("stimulus: no loss from the dfe reset before the STATUS write");
    reg_check(REG_STATUS);
    reg_check(REG_DROPS);

    // A core reset clears the bit, also when it cuts a clear, whose request then gets not-ready
    status_loss_burst();
    dfe_enable = 1'b0;
    wait_core(300);
    reg_check(REG_STATUS);
    fork
      begin
        ring_raw(OP_WRITE, REG_STATUS, '1, opcode, data);
        if (opcode != OP_NOT_READY) fail($sformatf("STATUS write cut by the core reset answered %h", opcode));
      end
      begin
        repeat (6) @(negedge clk_cfg);
        core_reset_pulse(300.0, 1'b0);
      end
    join
    reg_check(REG_STATUS);
    dfe_enable = 1'b1;
    wait_core(200);
    // With the bit clear a write in the first ring cycle after a core reset leaves it at 0
    status_loss_burst();
    reg_check(REG_STATUS);
    dfe_enable = 1'b0;
    wait_core(300);
    core_reset_pulse(100.0, 1'b0, 1'b1);
    status_write_at(cfg_edge_after(core_reset_end()), "core");
    reg_check(REG_STATUS);
  endtask

  // Six-thousand-sample delay with codes longer than that: the replicas count down to their start
  task automatic run_long_delay();
    start_run(120);
    post_long_codes();
    post_scales();
    post_gains();
    post_entry(5 * 32 + 12, ring_queue::make_entry(6000 * 256 + 77, 0, 64'h0200_0000, 24'h001000, 20'h0));
    ring_sync();
    set_signal_codes();
    set_dwell(1);
    set_planted(-HALF_LAGS, HALF_LAGS - 1, 6, -13);
    handover(5, 12, 1000);
    check_status();
    wait_search_done();
    check_search();
    wait_updates(1);
    check_filter_words();
  endtask

  // Replica registers of every kind, and an ingress FIFO that fills while the block tracks
  task automatic run_ingress_full();
    start_run(170);
    post_code_set(0);
    post_scales();
    post_gains();
    post_predictions();
    ring_sync();
    set_signal_codes();
    set_dwell(1);
    set_planted(5, -11, 14, -HALF_LAGS);
    handover(2, 0, 200000);
    wait_search_done();
    check_search();
    wait_updates(1);
    check_filter_words();
    wait_updates(1);
    check_filter_words();

    // clk_dfe at 3.5 ns for 5 us: the FIFO fills, and the words presented at full are dropped,
    // counted and end the tracking. Any word sent until the FIFO has drained again may be lost.
    wait_index(300, 400);
    dfe_may_until_edge = 32'h7FFF_FFFF;
    fifo_drops_open = 1'b1;
    dfe_half_ns = 1.75;
    #5000.0;
    dfe_half_ns = 2.0;
    #3000.0;
    dfe_may_until_edge = dfe_edge;
    wait_core(200);
    note($sformatf("clk_dfe at 3.5 ns: %0d words dropped, DROPS %0d", words_dropped, model.drops.latest()));
    if (words_dropped == 0) fail("stimulus: no word was dropped at 3.5 ns");
    reg_check(REG_DROPS);
    check_status();
    reg_check(REG_OVERRUNS);
    fifo_drops_open = 1'b0;

    // Other read-only registers and OVERRUNS ignore writes, and DROPS keeps its count
    check_read_only_writes();
    reg_write(REG_OVERRUNS, '1);
    reg_check(REG_DROPS);

    // A clear with no word arriving, so the ingress gate opens for the clear alone
    dfe_enable = 1'b0;
    wait_core(300);
    reg_write(REG_DROPS, 64'h0123_4567_89AB_CDEF);
    reg_check(REG_DROPS);
    dfe_enable = 1'b1;

    // Fifteen dropped words with every word the core takes: DROPS saturates and stays at 0xFFFF,
    // and the first clear of the sweep meets the saturated count
    dfe_burst_start(BURST_HALF_NS);
    while (model.drops.latest() != 64'hFFFF) wait_core(200);
    wait_core(1000);
    reg_check(REG_DROPS);
    clear_drops_sweep(8);

    // The sequencer is idle, so the registers may change; then a handover with the other set
    post_code_set(1);
    ring_sync();
    set_signal_codes();
    set_planted(HALF_LAGS - 1, 3, -7, 10);
    handover(6, 9, 0);
    check_status();
    wait_search_done();
    check_search();
    wait_updates(1);
    check_filter_words();
    reg_check(REG_DROPS);
  endtask

  // Core reset alone in mid-traffic, then strobes at the second and third edge after it
  task automatic run_reset_core();
    int loads_before;
    bit [7:0] opcode;
    bit [63:0] data;
    start_run(120);
    standard_setup();
    set_dwell(1);
    set_planted(2, -3, 4, -5);
    handover(1, 3, 100000);
    wait_search_done();
    check_search();
    wait_updates(1);
    wait_index(500, 600);
    wait_updates(1);

    // Carrier 2's word is held on the port with carrier 3's pending behind it
    do begin
      @(posedge clk_core);
      #0.1;
    end while (corr_valid !== 1'b1 || corr_carrier !== 2'd2);
    ready_request = 1'b0;
    wait_index(400, 450);

    // A request in progress and those during the reset get the not-ready response, and the clears
    // among them clear nothing. The first edge of the reset is also the one at which corr_ready
    // would take carrier 2's word and move carrier 3's to the port, so corr_word must keep carrier
    // 2's word and corr_carrier must still fall to 0.
    fork
      begin
        ring_raw(OP_WRITE, REG_DROPS, '1, opcode, data);
        if (opcode != OP_NOT_READY) fail($sformatf("DROPS clear in progress at the core reset answered %h", opcode));
        ring_raw(OP_READ, TRACK_BASE + 16'd9, '0, opcode, data);
        if (opcode != OP_NOT_READY) fail($sformatf("request during the core reset answered with %h", opcode));
        ring_raw(OP_WRITE, REG_CONTROL, 64'h7, opcode, data);
        if (opcode != OP_NOT_READY) fail($sformatf("request during the core reset answered with %h", opcode));
        ring_raw(OP_WRITE, REG_OVERRUNS, '1, opcode, data);
        if (opcode != OP_NOT_READY) fail($sformatf("OVERRUNS clear during the core reset answered with %h", opcode));
      end
      begin
        repeat (6) @(negedge clk_cfg);
        @(posedge clk_core);
        #0.1;
        if (corr_valid !== 1'b1 || corr_carrier !== 2'd2 || model.queue_lowest() != 3) begin
          fail("stimulus: carrier 2's word not held with carrier 3's pending at the core reset");
        end
        note($sformatf("core reset with carrier 2's word %h held and carrier 3's pending", corr_word));
        ready_request = 1'b1;
        core_reset_pulse(2000.0, 1'b1);
      end
    join
    ready_request = 1'b1;

    // The first ring cycle after the reset
    reg_check(REG_CONTROL);
    wait_core(400);
    reg_check(REG_DROPS);
    reg_check(REG_STATUS);
    check_reset_values();
    reg_check(PREDICT_BASE + 16'd70);
    reg_check(PREDICT_BASE + 16'd71);
    reg_check(TRACK_BASE + 16'd0);
    reg_check(TRACK_BASE + 16'd2);
    reg_check(TRACK_BASE + 16'd9);
    reg_check(LAG_BASE + 16'd5);

    // The fifteen words dropped in the reset are counted, and a clear in traffic takes them
    reg_write(REG_DROPS, '0);
    reg_check(REG_DROPS);

    // Strobe at the second edge after the release: ignored. The last access before this reset is
    // a register write, and lag word 0x3001, which shares its low address byte, keeps its energy.
    reg_write(REG_CONTROL, 64'd2);
    dfe_enable = 1'b0;
    wait_core(300);
    check_egress_idle(1'b0);
    core_reset_pulse(100.0, 1'b0);
    strobe(1, {5'd3, 19'd100000});
    if (!strobe_last_ignored || strobe_last_edge != core_release_edge + 1) fail("stimulus: strobe not at the second edge after the reset");
    wait_core(100);
    reg_check(REG_HO_LATENCY);
    reg_check(REG_STATUS);
    reg_check(LAG_BASE + 16'd1);

    // Strobe at the third edge: accepted, and loaded by the first word
    core_reset_pulse(100.0, 1'b0);
    @(posedge clk_core);
    loads_before = loads_seen;
    strobe(1, {5'd3, 19'd100000});
    if (strobe_last_ignored || strobe_last_edge != core_release_edge + 2) fail("stimulus: strobe not at the third edge after the reset");
    wait_core(100);
    reg_check(REG_HO_LATENCY);
    reg_check(REG_STATUS);
    dfe_enable = 1'b1;
    while (loads_seen == loads_before) @(negedge clk_core);
    if (model.load_word != 0) fail($sformatf("the load after the core reset went to word %0d, not the first", model.load_word));
    check_status();
    reg_check(REG_DROPS);

    // Track until carrier 3's word is taken, then stop the samples and reset the idle core
    wait_search_done();
    wait_updates(1);
    while (corr_valid !== 1'b0 || corr_carrier !== 2'd3 || model.queue_has_pending()) @(negedge clk_core);
    dfe_enable = 1'b0;
    wait_core(300);
    check_egress_idle(1'b1);
    core_reset_pulse(100.0, 1'b0);
    wait_core(50);
  endtask

  // No sample or correction word on its way, so the egress gate is closed, and the last sample
  // (and word) still shown. The reset's first edge must clear them through that closed gate.
  task automatic check_egress_idle(bit word_shown);
    if (dmd_valid !== 1'b0 || dmd_carrier !== 2'd3 || {dmd_i, dmd_q} === 20'd0 || sent.size() != 0) begin
      fail($sformatf("stimulus: dmd_* not idle on a nonzero sample before the core reset (valid %b carrier %0d i %h q %h)",
                     dmd_valid, dmd_carrier, dmd_i, dmd_q));
    end
    if (corr_valid !== 1'b0 || model.queue_has_pending() || (word_shown && corr_carrier !== 2'd3)) begin
      fail($sformatf("stimulus: correction port not idle before the core reset (valid %b carrier %0d)", corr_valid, corr_carrier));
    end
    note($sformatf("core reset with the egress idle: dmd_carrier %0d, dmd_i %h, dmd_q %h, corr_carrier %0d",
                   dmd_carrier, dmd_i, dmd_q, corr_carrier));
  endtask

  // Dfe reset alone in mid-traffic, a word in the first cycle after it
  task automatic run_reset_dfe();
    int taken_before;
    start_run(120);
    standard_setup();

    // Dropped words, which DROPS keeps through every dfe reset below
    dfe_burst(BURST_HALF_NS, 100.0);
    if (model.drops.latest() == 64'd0) fail("stimulus: no word dropped in the burst");
    reg_check(REG_DROPS);
    set_dwell(1);
    set_planted(-1, 2, -3, 4);
    handover(1, 3, 100000);
    wait_search_done();
    check_search();
    wait_updates(1);
    wait_index(500, 600);
    ready_request = 1'b0;
    wait_updates(1);
    wait_index(400, 450);
    reg_check(REG_DROPS);
    dfe_reset_pulse(100.0);
    wait_core(400);
    if (model.word_count > 200 || model.continuity_lost != 1'b1) fail("stimulus: the word count did not restart after the dfe reset");
    reg_check(REG_STATUS);
    reg_check(REG_DROPS);
    reg_check(REG_CONTROL);
    reg_check(REG_TAPS + 16'd8);
    reg_check(REG_LENGTH + 16'd16);
    reg_check(REG_OVERRUNS);
    taken_before = words_taken.size();
    ready_request = 1'b1;
    wait_core(1500);
    if (words_taken.size() - taken_before != 1) begin
      fail($sformatf("%0d words taken after the dfe reset, expected the presented one alone", words_taken.size() - taken_before));
    end

    // A new handover counts blocks from the restart
    set_planted(HALF_LAGS - 1, -HALF_LAGS, 1, 0);
    handover(3, 31, 0);
    check_status();
    wait_search_done();
    check_search();
    wait_updates(1);
    reg_check(REG_STATUS);

    // A dfe reset in the middle of a filter update: each word of the tracking memory holds its
    // value from before or after the update
    wait_updates(1);
    wait_core(20);
    dfe_reset_pulse(100.0);
    note($sformatf("dfe reset %0d cycles after the dump", dfe_reset_core_edge - model.update_dump_edge));
    if (dfe_reset_core_edge < model.update_dump_edge + 4 || dfe_reset_core_edge > model.update_dump_edge + 60) begin
      fail("stimulus: dfe reset not in the filter update");
    end
    wait_core(400);
    check_filter_words();
    reg_check(REG_STATUS);

    // A DROPS clear taken while the dfe reset flushes the FIFO, and a read in the first ring cycle
    // after the reset
    reg_check(REG_DROPS);
    fork
      dfe_reset_pulse(700.0);
      begin
        #50.0;
        reg_write(REG_DROPS, '1);
      end
    join
    if (job_first_core <= dfe_reset_core_edge || job_last_core >= core_edge) begin
      fail("stimulus: the DROPS clear was not inside the dfe reset");
    end
    reg_check(REG_DROPS);
  endtask

  // Cfg reset alone: a frame cut short, an access already issued, and a frame in the first cycle after
  task automatic run_reset_cfg();
    int respond_after;
    int request_edge;
    start_run(120);
    standard_setup();

    // A DROPS clear cut in its frame by a cfg reset: no response, and DROPS keeps its count
    dfe_burst(BURST_HALF_NS, 100.0);
    if (model.drops.latest() == 64'd0) fail("stimulus: no word dropped in the burst");
    reg_check(REG_DROPS);
    fork
      ring_send_frame(NODE_ID, OP_WRITE, REG_DROPS, '1, 12);
      begin
        repeat (7) @(negedge clk_cfg);
        #1.0;
        cfg_reset_pulse(80.0);
      end
    join
    repeat (70) @(negedge clk_cfg);
    if (responses.size() != 0) fail("response to a DROPS clear cut by the cfg reset");
    responses.delete();
    reg_check(REG_DROPS);

    // A DROPS clear that reached the core before the cfg reset: it clears, with no response. A
    // clear in traffic gives the response time first, and a read in the first ring cycle after
    // the reset shows the result.
    reg_write(REG_DROPS, '0);
    respond_after = job_latency;
    reg_check(REG_DROPS);
    dfe_burst(BURST_HALF_NS, 100.0);
    if (model.drops.latest() == 64'd0) fail("stimulus: no word dropped in the burst");
    reg_check(REG_DROPS);
    ring_send_frame(NODE_ID, OP_WRITE, REG_DROPS, '1, 12);
    request_edge = request_core_edge;
    while (cfg_edge < job_last_edge + respond_after - 4) @(posedge clk_cfg);
    #1.0;
    void'(model.write(REG_DROPS, '1, request_edge, core_edge_at_cfg_edge(job_last_edge + respond_after)));
    cfg_reset_pulse(60.0);
    reg_check_at(REG_DROPS, cfg_release_edge + 2);
    if (first_edge_last != cfg_release_edge + 2) fail("stimulus: DROPS read not at the third cfg edge after the reset");
    set_dwell(1);
    set_planted(4, 4, -4, -4);
    handover(6, 9, 0);
    wait_search_done();
    check_search();
    wait_updates(1);

    // Reset in the middle of a write frame: no response, no write
    wait_index(300, 400);
    fork
      ring_send_frame(NODE_ID, OP_WRITE, REG_CONTROL, 64'h5A3C_A5C3_6996_7E09, 12);
      begin
        repeat (7) @(negedge clk_cfg);
        #1.0;
        cfg_reset_pulse(80.0);
      end
    join
    repeat (70) @(negedge clk_cfg);
    if (responses.size() != 0) fail("response to a frame cut by the cfg reset");
    responses.delete();
    reg_check(REG_CONTROL);

    // A forwarded frame cut by the reset, then a whole frame for another node inside the reset.
    // No byte is 0x00, so an output register that misses the reset shows a byte or a frame marker.
    forwards_cut = 0;
    fork
      begin
        ring.post(JOB_PASS, 8'h17, OP_WRITE, 16'hA55A, 64'hC3A5_5A3C_9669_0FF0, 12, 0, 1'b1);
        ring.post(JOB_SEND, 8'h17, OP_READ, 16'h3CC3, 64'h1E2D_3C4B_5A69_7887, 12, 0, 1'b0);
        ring_sync();
      end
      begin
        repeat (7) @(negedge clk_cfg);
        #1.0;
        cfg_reset_pulse(220.0);
      end
    join
    if (forwards_cut != 1) fail("stimulus: the cfg reset did not cut a forwarded frame");
    if (first_edge_last < cfg_reset_edge + 2 || first_edge_last + 12 > cfg_release_edge) begin
      fail("stimulus: the second frame is not inside the cfg reset");
    end
    note($sformatf("cfg reset from edge %0d to %0d, second frame from edge %0d", cfg_reset_edge + 1, cfg_release_edge,
                   first_edge_last));
    repeat (20) @(negedge clk_cfg);

    // Reset after an access reached the core: it completes, with no response. The reset falls three
    // cycles before the response would start, timed from the same access made just before, because
    // the crossing moves the response by a cycle either way.
    wait_index(1000, 1010);
    reg_write(TRACK_BASE + 16'd50, 64'h1234_5678_9ABC_DEF0);
    respond_after = job_latency;
    if (respond_after < 6) fail($sformatf("stimulus: track memory write answered %0d cycles after the request", respond_after));
    wait_index(1000, 1010);
    ring_send_frame(NODE_ID, OP_WRITE, TRACK_BASE + 16'd50, 64'h0BAD_CAFE_0000_1234, 12);
    while (cfg_edge < job_last_edge + respond_after - 4) @(posedge clk_cfg);
    #1.0;
    cfg_reset_pulse(60.0);
    void'(model.write(TRACK_BASE + 16'd50, 64'h0BAD_CAFE_0000_1234));
    repeat (70) @(negedge clk_cfg);
    if (responses.size() != 0) fail("response sent for an access that the cfg reset met");
    responses.delete();
    reg_check(TRACK_BASE + 16'd50);

    // A frame whose first byte is taken at the third edge after the release
    cfg_reset_pulse(60.0);
    reg_check_at(REG_CONTROL, cfg_release_edge + 2);
    if (first_edge_last != cfg_release_edge + 2) fail("stimulus: frame not at the third cfg edge after the reset");
    reg_check(REG_HO_LATENCY);
    wait_updates(1);
    check_filter_words();
    reg_check(REG_STATUS);
  endtask

  // A ring access to the tracking memory with a strobe at edge t0 = request edge + offset, where
  // the request edge is the clk_core edge after the clk_cfg edge that takes the last byte
  task automatic track_access_at_strobe(bit write, bit [15:0] address, bit [63:0] data, int offset);
    int start;
    int request_edge;
    start = cfg_edge + 3;
    request_edge = core_edge_at_cfg_edge(start + 11) + 1;
    fork
      ring_job(write ? JOB_WRITE : JOB_READ, NODE_ID, write ? OP_WRITE : OP_READ, address, data, 12, start, 1'b0);
      begin
        while (core_edge < request_edge + offset - 2) @(negedge clk_core);
        strobe(1, {5'd3, 19'd100000});
      end
    join
    if (strobe_last_edge - job_first_core != offset) begin
      fail($sformatf("stimulus: strobe %0d edges after the tracking memory request, aimed at %0d",
                     strobe_last_edge - job_first_core, offset));
    end
  endtask

  // Request edge, counted from the end of the dwell's last search, of a tracking memory access
  // that meets the delay adjustment. On the RTL as it stands the access reaches the filter 39 or
  // 40 edges after its request edge, and the adjustment holds the memory from 5 to 14 edges after
  // the search ends. The interface gives neither figure.
  localparam int ADJUST_AIM = -30;

  // The dwell's last search ends SEARCH_CYCLES after the first word of its block enters the
  // splitter. A clk_cfg cycle is about eleven edges, so a gap of up to two words just before
  // that block, four or five edges each, brings the request within about two edges of the aim.
  task automatic track_access_at_adjustment(bit write, bit [15:0] address, bit [63:0] data);
    bit [63:0] value;
    longint block;
    int search_cycles;
    int block_predicted;
    int block_edge;
    int best;
    int start;
    int gap;
    int offset;
    int request_edge;
    int latency;
    string kind;
    kind = write ? "write" : "read";
    if (!model.active || !model.load_happened) fail("stimulus: no dwell under way for the adjustment");
    block = model.dwell_first + longint'(model.dwell_blocks);
    reg_read(REG_SEARCH_CYCLES, value);
    search_cycles = int'(value[15:0]);
    if (model.word_count > block * BLOCK_WORDS - 24) fail("stimulus: too late to aim at the delay adjustment");
    wait_word(block * BLOCK_WORDS - 24);
    block_predicted = splitter_edge_latest +
                      int'($floor(real'(block * BLOCK_WORDS - model.word_count + 1) * 4.0 / (core_low_ns + core_high_ns)));

    best = 1 << 30;
    start = 0;
    gap = 0;
    for (int words = 0; words < 3; words++) begin
      for (int candidate = cfg_edge + 3; candidate < cfg_edge + 500; candidate++) begin
        offset = core_edge_at_cfg_edge(candidate + 11) + 1 - (block_predicted + search_cycles + ADJUST_AIM) -
                 int'($floor(real'(words) * 4.0 / (core_low_ns + core_high_ns)));
        if ((offset < 0 ? -offset : offset) < best) begin
          best = offset < 0 ? -offset : offset;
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

    ring.post(write ? JOB_WRITE : JOB_READ, NODE_ID, write ? OP_WRITE : OP_READ, address, data, 12, start, 1'b0);
    wait_word(block * BLOCK_WORDS + 1);
    block_edge = block_start_edge;
    ring_sync();
    request_edge = job_first_core;
    latency = job_latency;

    // SEARCH_CYCLES now holds the last search's own length
    reg_read(REG_SEARCH_CYCLES, value);
    offset = request_edge - (block_edge + int'(value[15:0]));
    note($sformatf("tracking memory %s at the delay adjustment: request %0d edges from the search's end (gap %0d words), answered after %0d cycles",
                   kind, offset, gap, latency));
    if (offset < ADJUST_AIM - 3 || offset > ADJUST_AIM + 3) begin
      fail($sformatf("stimulus: tracking memory request %0d edges from the search's end, aimed at %0d", offset, ADJUST_AIM));
    end
  endtask

  // Ring accesses that meet the core on each memory
  task automatic run_ring_collide();
    bit [127:0] entry_a;
    bit [127:0] entry_b;
    bit [127:0] entry_next;
    frame_t response;
    bit got;
    int bytes_before;
    int idle_latency;
    int read_latency;
    int window;
    int steps;
    int longer_reads;
    int longer_writes;
    int readbacks;
    start_run(180);
    standard_setup();
    set_dwell(2);
    set_planted(1, -1, 2, -2);
    handover(1, 3, 100000);

    // Capture memory during capture and replay, lag memory during the energy update
    wait_word(model.dwell_first * BLOCK_WORDS + 100);
    while (model.word_count < (model.dwell_first + 3) * BLOCK_WORDS) begin
      for (int p = 0; p < 2; p++) begin
        reg_check(CAPTURE_BASE + 16'h0200 + 16'(2 * (128 * p + (model.word_count % BLOCK_WORDS) / 8) + 2));
      end
      reg_check(LAG_BASE + 16'(64 * (model.word_count % 4) + model.word_count % LAGS));
    end
    wait_search_done();
    check_search();

    // Tracking memory during a filter update
    wait_updates(1);
    wait_index(986, 988);
    reg_check(TRACK_BASE + 16'd10);
    note($sformatf("tracking memory read at a filter update answered after %0d cycles", job_latency));
    reg_check(TRACK_BASE + 16'd16);

    // Prediction table: a ring write of the entry that a handover reads, with the strobe 30 to 87
    // cycles after the last byte, which spans the write's arrival in the core
    entry_a = ring_queue::make_entry(76928, -1048576, 64'h0123_4567, 24'h3A5F17, 20'hABCDE);
    entry_b = ring_queue::make_entry(76928, -1048576, 64'h0124_4567, 24'h3A5F17, 20'h54321);
    for (int k = 0; k < 20; k++) begin
      entry_next = (k % 2 == 0) ? entry_b : entry_a;
      reg_write(PREDICT_BASE + 16'd70, entry_next[63:0]);
      model.alternative_set = 1'b1;
      model.alternative_index = 35;
      model.alternative_entry = entry_next;
      bytes_before = ring_bytes_sent;
      fork
        begin
          ring_send_frame(NODE_ID, OP_WRITE, PREDICT_BASE + 16'd71, entry_next[127:64], 12);
          ring_wait(response, got);
          if (!got || response.bytes[1] != OP_WRITE_RESPONSE) fail("ring write of a prediction entry not acknowledged");
        end
        begin
          while (ring_bytes_sent < bytes_before + 12) @(posedge clk_core);
          wait_core(30 + 3 * k);
          strobe(1, {5'd3, 19'd100000});
        end
      join
      wait_core(400);
      model.alternative_set = 1'b0;
      void'(model.write(PREDICT_BASE + 16'd71, entry_next[127:64]));
      reg_check(PREDICT_BASE + 16'd71);
    end

    // Tracking memory during the initialization after a load. The core takes an access at some
    // edge of an idle read's window, from the request edge to the last edge before the response,
    // and the initialization writes ten words from t0 + 13. The strobe therefore steps four edges
    // at a time from 26 edges before the request edge to 12 before the window's end, so that
    // several steps meet the initialization wherever the crossing puts the access.
    set_dwell(1);
    reg_check(TRACK_BASE + 16'd0);
    idle_latency = job_latency;
    window = job_last_core - job_first_core;
    steps = 0;
    longer_reads = 0;
    longer_writes = 0;
    for (int offset = -LOAD_POST_EDGES - 14; offset <= window - LOAD_POST_EDGES; offset += 4) begin
      track_access_at_strobe(1'b0, TRACK_BASE + 16'(2 * (steps % 2)), '0, offset);
      read_latency = job_latency;
      track_access_at_strobe(1'b1, TRACK_BASE + 16'(40 + steps), {32'(steps + 1), 32'hC0DE_0000 | 32'(steps)}, offset);
      note($sformatf("tracking memory at a load, strobe %0d edges from the request edge: read answered after %0d cycles, write after %0d",
                     offset, read_latency, job_latency));
      if (read_latency > idle_latency) longer_reads++;
      if (job_latency > idle_latency) longer_writes++;
      steps++;
    end
    note($sformatf("tracking memory at a load: %0d steps in a window of %0d edges, %0d reads and %0d writes answered after more than %0d cycles",
                   steps, window, longer_reads, longer_writes, idle_latency));

    // Read-backs while the last load's dwell runs, and a read at its delay adjustment
    readbacks = 0;
    while (readbacks < steps && model.word_count < (model.dwell_first + longint'(model.dwell_blocks)) * BLOCK_WORDS - 400) begin
      reg_check(TRACK_BASE + 16'(40 + readbacks));
      readbacks++;
    end
    track_access_at_adjustment(1'b0, TRACK_BASE + 16'd1, '0);
    for (int k = readbacks; k < steps; k++) post_read(TRACK_BASE + 16'(40 + k));
    ring_sync();
    set_dwell(2);

    // A ring read of the entry while a handover reads it
    bytes_before = ring_bytes_sent;
    fork
      reg_check(PREDICT_BASE + 16'd71);
      begin
        while (ring_bytes_sent < bytes_before + 12) @(posedge clk_core);
        wait_core(8);
        set_planted(0, 0, 0, 0);
        strobe(1, {5'd3, 19'd100000});
      end
    join
    wait_core(300);
    note($sformatf("handovers that read the rewritten entry: %0d", model.alternatives_taken));

    // A write at this dwell's delay adjustment
    track_access_at_adjustment(1'b1, TRACK_BASE + 16'(40 + steps), {32'hADD5_0000, 32'(steps)});
    reg_check(TRACK_BASE + 16'(40 + steps));
    wait_search_done();
    check_search();
  endtask
