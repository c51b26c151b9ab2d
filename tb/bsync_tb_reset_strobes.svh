// Handovers whose strobe meets a dfe reset or a core reset's drops, included in bsync_tb

  localparam int DFE_HANDOVER_US = 150;
  localparam int CORE_HANDOVER_US = 150;
  localparam int CORE_IN_DFE_US = 100;

  localparam int DFE_HANDOVER_ENTRY = 5 * 32 + 3;
  localparam bit [18:0] DFE_HANDOVER_OFFSET = 19'h01234;
  localparam int CORE_HANDOVER_ENTRY = 2 * 32 + 5;

  // A strobe that the core took in or just after a reset has posted its loads, so STATUS shows
  // load or wait and HO_LATENCY the full count. The reads also judge continuity_lost and the beam.
  task automatic check_reset_handover(string when);
    bit [63:0] value;
    reg_read(REG_STATUS, value);
    note($sformatf("STATUS %h after the strobe %s", value, when));
    if (value[2:0] != 3'(STATE_LOAD) && value[2:0] != 3'(STATE_WAIT)) begin
      fail($sformatf("STATUS state %0d after the strobe %s, expected load or wait", value[2:0], when));
    end
    reg_read(REG_HO_LATENCY, value);
    if (value[7:0] != 8'(HO_LATENCY_CYCLES)) begin
      fail($sformatf("HO_LATENCY %0d after the strobe %s, expected %0d", value[7:0], when, HO_LATENCY_CYCLES));
    end
  endtask

  task automatic wait_reset_load(int loads_before, string when);
    while (loads_seen == loads_before) @(negedge clk_core);
    note($sformatf("load of the strobe %s taken by word %0d, delays %0d %0d %0d %0d, dwell from block %0d", when, model.load_word,
                   model.load_values.delay_int[0], model.load_values.delay_int[1], model.load_values.delay_int[2],
                   model.load_values.delay_int[3], model.dwell_first));
  endtask

  // Words stop between two clk_dfe edges, so that none is presented from the next falling edge on
  task automatic stop_words();
    @(posedge clk_dfe);
    #0.5;
    dfe_enable = 1'b0;
  endtask

  // Strobe in the middle of a dfe reset with no word sent, then strobes at the first and the second
  // clk_core edge after a release. Each handover loads word 0 of the new count.
  task automatic run_dfe_reset_handover(bit alone);
    int loads_before;
    int release_edge;
    string when;
    limits_start(alone, DFE_HANDOVER_US);
    standard_setup();
    post_entry(DFE_HANDOVER_ENTRY, ring_queue::make_entry(128100, 262144, 64'h0100_0000, 24'd1000000, 20'h5A5A5));
    ring_sync();
    set_dwell(1);
    set_planted(5, -7, 11, -20);
    check_status();

    when = "in the dfe reset";
    stop_words();
    loads_before = loads_seen;
    fork
      dfe_reset_pulse(48.0);
      begin
        #24.0;
        strobe(5, {5'd3, DFE_HANDOVER_OFFSET});
        if (strobe_last_ignored || rst_dfe_n !== 1'b0 || strobe_last_edge <= dfe_reset_core_edge + 2) begin
          fail("stimulus: strobe not inside the dfe reset after its edge tD");
        end
      end
    join
    note($sformatf("dfe reset from after edge %0d, strobe at edge %0d, released after edge %0d", dfe_reset_core_edge,
                   strobe_last_edge, core_edge));
    check_reset_handover(when);
    dfe_enable = 1'b1;
    wait_reset_load(loads_before, when);
    if (model.load_word != 0) fail($sformatf("the load of the strobe %s went to word %0d, not word 0", when, model.load_word));
    check_status();
    wait_search_done();
    check_search();
    post_lags(1, 0, LAGS - 1);
    post_capture(2, model.dwell_first % 2, 0, 2);
    ring_sync();
    wait_updates(1);
    check_filter_words();
    wait_updates(1);
    check_status();

    // The core still sees the reset for two edges after the release
    for (int target = 1; target <= 2; target++) begin
      when = $sformatf("at edge %0d after the dfe release", target);
      wait_index(300, 400);
      stop_words();
      wait_core(100);
      loads_before = loads_seen;
      dfe_reset_assert();
      #40.0;
      dfe_reset_release(target == 1);
      release_edge = core_edge;
      if (target == 2 && clk_core === 1'b1) begin
        @(posedge clk_core);
        #0.1;
      end
      strobe_request_beam = 3'd5;
      strobe_request_time = {5'd3, DFE_HANDOVER_OFFSET};
      strobe_request = 1'b1;
      while (strobe_request) @(negedge clk_core);
      if (strobe_last_ignored || strobe_last_edge != release_edge + target) begin
        fail($sformatf("stimulus: strobe at edge %0d after the dfe release, not %0d", strobe_last_edge - release_edge, target));
      end
      check_reset_handover(when);
      dfe_enable = 1'b1;
      wait_reset_load(loads_before, when);
      if (model.load_word != 0) fail($sformatf("the load of the strobe %s went to word %0d, not word 0", when, model.load_word));
      check_status();
    end
    wait_search_done();
    check_search();
  endtask

  // Words at full rate through a short core reset and a strobe at the third edge after it. The first
  // word after the reset carries the words that the flush dropped, and the handover goes on.
  task automatic run_core_reset_handover(bit alone);
    int loads_before;
    bit [63:0] value;
    limits_start(alone, CORE_HANDOVER_US);
    standard_setup();
    post_entry(CORE_HANDOVER_ENTRY, ring_queue::make_entry(9000, 0, -64'sd1000000, 24'd0, 20'hFFFFF));
    ring_sync();
    wait_core(200);

    // The reset falls while a word waits for its rising clk_dfe edge, so that word is the first one
    // that the flush drops
    loads_before = loads_seen;
    @(negedge clk_dfe);
    core_reset_pulse(30.0, 1'b1);
    @(posedge clk_core);
    strobe(2, {5'd5, 19'd0});
    if (strobe_last_ignored || strobe_last_edge != core_release_edge + 2) fail("stimulus: strobe not at the third edge after the core reset");

    // The replica registers are back at their reset values, whose start states of zero give chip 0
    // throughout, so the pilot follows them
    set_signal_codes();
    wait_core(300);
    if (core_drops_pending) fail("stimulus: no word after the core reset");
    reg_read(REG_STATUS, value);
    note($sformatf("STATUS %h after the strobe at the third edge after the core reset", value));
    if (value[2:0] != 3'(STATE_WAIT)) fail($sformatf("STATUS state %0d after the strobe, expected wait", value[2:0]));
    reg_read(REG_DROPS, value);
    note($sformatf("DROPS %0d after the core reset, which dropped %0d words", value[15:0], model.drops.latest()));
    if (model.drops.latest() == 64'd0 || model.drops.latest() >= 64'd15) begin
      fail($sformatf("stimulus: %0d words dropped in the core reset, expected 1 to 14", model.drops.latest()));
    end
    wait_reset_load(loads_before, "after the core reset");

    check_status();
    wait_search_done();
    for (int c = 0; c < CARRIERS; c++) post_read(REG_PEAK + 16'(c));
    post_lags(0, 0, LAGS - 1);
    post_lags(3, HALF_LAGS - 2, HALF_LAGS + 2);
    ring_sync();
    reg_read(REG_SEARCH_CYCLES, value);
    if (value[15:0] < 16'd4096 || value[15:0] > 16'd4352) fail($sformatf("SEARCH_CYCLES %0d outside 4096 to 4352", value[15:0]));
    wait_updates(1);
    check_filter_words();
    wait_updates(1);
    check_status();
    reg_check(REG_STATUS);
    reg_check(REG_DROPS);
  endtask

  // STATUS after a core reset with no strobe since, while the dfe reset goes on
  task automatic check_status_zero(string when);
    bit [63:0] value;
    reg_read(REG_STATUS, value);
    note($sformatf("STATUS %h %s", value, when));
    if (value != 64'd0) fail($sformatf("STATUS %h %s, expected 0", value, when));
  endtask

  // Core resets inside dfe resets with the words stopped. The first core reset falls after edge
  // tD and the second holds edge tD, and STATUS must read 0 after each. The third is timed as the
  // release 3.2 failure: a core reset from 15 to 42 ns into a dfe reset of 77 ns, and a strobe at
  // the third edge after the core's release, which word 0 after the dfe reset must load.
  task automatic run_core_reset_in_dfe_reset(bit alone);
    int loads_before;
    real fall_time;
    bit [63:0] value;
    string when;
    limits_start(alone, CORE_IN_DFE_US);
    standard_setup();
    post_entry(DFE_HANDOVER_ENTRY, ring_queue::make_entry(128100, 262144, 64'h0100_0000, 24'd1000000, 20'h5A5A5));
    ring_sync();
    check_status();
    stop_words();

    dfe_reset_assert();
    #15.0;
    core_reset_pulse(27.0, 1'b0);
    note($sformatf("dfe reset from after edge %0d, core reset from edge %0d to release edge %0d", dfe_reset_core_edge,
                   core_reset_edge + 1, core_release_edge));
    wait_core(4);
    check_status_zero("after a core reset inside the dfe reset");
    dfe_reset_release();
    wait_core(100);

    fork
      core_reset_pulse(40.0, 1'b0);
      begin
        #12.0;
        dfe_reset_assert();
        if (!core_in_reset) fail("stimulus: the dfe reset did not fall inside the core reset");
      end
    join
    note($sformatf("core reset from edge %0d to release edge %0d, dfe reset from after edge %0d", core_reset_edge + 1,
                   core_release_edge, dfe_reset_core_edge));
    wait_core(4);
    check_status_zero("after a core reset that held edge tD of the dfe reset");
    dfe_reset_release();
    wait_core(100);

    // The failing case of release 3.2
    when = "at the third edge after a core reset inside the dfe reset";
    loads_before = loads_seen;
    dfe_reset_assert();
    fall_time = $realtime;
    #15.0;
    core_reset_pulse(27.0, 1'b0);
    @(posedge clk_core);
    strobe(5, {5'd3, DFE_HANDOVER_OFFSET});
    if (strobe_last_ignored || rst_dfe_n !== 1'b0 || strobe_last_edge != core_release_edge + 2) begin
      fail("stimulus: strobe not at the third edge after a core reset inside the dfe reset");
    end
    #(fall_time + 77.0 - $realtime);
    dfe_reset_release();
    note($sformatf("dfe reset from after edge %0d, core reset from edge %0d to release edge %0d, strobe at edge %0d, dfe released after edge %0d",
                   dfe_reset_core_edge, core_reset_edge + 1, core_release_edge, strobe_last_edge, core_edge));

    // The loads are posted at t0 + 12, so a read after that shows wait
    wait_core(400 - (core_edge - strobe_last_edge));
    reg_read(REG_STATUS, value);
    note($sformatf("STATUS %h after the strobe %s", value, when));
    if (job_first_core <= strobe_last_edge + 13) fail("stimulus: STATUS read before the loads were posted");
    if (value[2:0] != 3'(STATE_WAIT)) fail($sformatf("STATUS state %0d after the strobe %s, expected wait", value[2:0], when));
    reg_read(REG_HO_LATENCY, value);
    if (value[7:0] != 8'(HO_LATENCY_CYCLES)) begin
      fail($sformatf("HO_LATENCY %0d after the strobe %s, expected %0d", value[7:0], when, HO_LATENCY_CYCLES));
    end

    // The core reset left the replica registers at their reset values, and the pilot follows them
    set_signal_codes();
    dfe_enable = 1'b1;
    wait_reset_load(loads_before, when);
    if (model.load_word != 0) fail($sformatf("the load of the strobe %s went to word %0d, not word 0", when, model.load_word));
    check_status();
    wait_search_done();
    for (int c = 0; c < CARRIERS; c++) post_read(REG_PEAK + 16'(c));
    post_lags(1, 0, 1);
    post_lags(2, HALF_LAGS - 1, HALF_LAGS + 1);
    post_lags(3, LAGS - 2, LAGS - 1);
    post_capture(0, (model.dwell_first + model.dwell_blocks - 1) % 2, 0, 2);
    ring_sync();
    reg_read(REG_SEARCH_CYCLES, value);
    if (value[15:0] < 16'd4096 || value[15:0] > 16'd4352) fail($sformatf("SEARCH_CYCLES %0d outside 4096 to 4352", value[15:0]));
    wait_updates(1);
    check_filter_words();
    wait_updates(1);
    check_status();
    reg_check(REG_STATUS);
    reg_check(REG_DROPS);
  endtask
