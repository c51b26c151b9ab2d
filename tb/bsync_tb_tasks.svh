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

  // Core reset alone; "traffic" says whether words arrive meanwhile and so are counted as dropped.
  // With after_cfg_edge the release follows a clk_cfg edge within a clk_core cycle, so the core
  // leaves reset while clk_cfg is still high and a frame can start at the next clk_cfg edge.
  task automatic core_reset_pulse(real low_ns, bit traffic, bit after_cfg_edge = 1'b0);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = core_edge;
    // A word presented at the next clk_dfe edge already meets the flushed write side
    core_flush_first = (clk_dfe === 1'b0 && dfe_valid === 1'b1) ? sent_index - 1 : sent_index;
    gate_core_reset();
    model.reset();
    model.core_reset_edges(core_reset_edge + 1);
    all_words_may();
    discard_edges.delete();
    core_drops_pending = traffic;
    #(low_ns);
    if (after_cfg_edge) @(posedge clk_cfg);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    core_release_edge = core_edge + 1;
    core_in_reset = 1'b0;
    model.core_reset_edges(core_reset_edge + 1, core_release_edge + 1);
    dfe_may_until_edge = dfe_edge + 8;
  endtask

  // Dfe reset alone. The core takes it as a loss at edge tD, one or two edges after the fall,
  // unless tD falls inside a core reset.
  task automatic dfe_reset_assert();
    @(negedge clk_dfe);
    #0.5;
    rst_dfe_n = 1'b0;
    dfe_reset_core_edge = core_edge;
    if (!core_in_reset && dfe_reset_core_edge == core_release_edge) begin
      fail("stimulus: edge tD of the dfe reset may fall on either side of the core reset's last edge");
    end
    model.dfe_reset(dfe_reset_core_edge + 1, dfe_reset_core_edge + 2);
    gate_dfe_reset();
    dfe_reset_window = 1'b1;
    dfe_release_edge = 0;
    all_words_may();
  endtask

  // With core_high the release waits for a clk_dfe edge after which clk_core is still high, so
  // that a strobe can be driven for the first clk_core edge after the release
  task automatic dfe_reset_release(bit core_high = 1'b0);
    @(posedge clk_dfe);
    #1.0;
    while (core_high && clk_core !== 1'b1) begin
      @(posedge clk_dfe);
      #1.0;
    end
    rst_dfe_n = 1'b1;
    dfe_release_edge = dfe_edge + 1;
  endtask

  task automatic dfe_reset_pulse(real low_ns);
    dfe_reset_assert();
    #(low_ns);
    dfe_reset_release();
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
  // after. STATUS comes last and is compared in its state and beam, because its block count moves
  // and its write clears continuity_lost, which the reads judge against the model.
  task automatic check_read_only_writes();
    bit [15:0] addresses[8];
    bit [63:0] mask;
    bit [63:0] value_before;
    bit [63:0] value_after;
    addresses = '{REG_ID, REG_HO_LATENCY, REG_SEARCH_CYCLES, REG_PEAK, REG_PEAK + 16'd1, REG_PEAK + 16'd2, REG_PEAK + 16'd3,
                  REG_STATUS};
    foreach (addresses[i]) begin
      mask = (addresses[i] == REG_STATUS) ? 64'h0000_0000_0000_FFF7 : '1;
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

  // Where a later edge of clk_cfg or clk_dfe falls in clk_core periods from now, with every clock
  // at its period. Its whole part added to core_edge is the value of core_edge at that edge.
  function automatic real core_periods_to_cfg_edge(int cfg_edge_number);
    return (cfg_edge_time + 10.0 * real'(cfg_edge_number - cfg_edge) - core_edge_time) / (core_low_ns + core_high_ns);
  endfunction

  function automatic real core_periods_to_dfe_edge(int dfe_edge_number);
    real at;
    at = dfe_edge_time[dfe_edge_time.size() - 1] + 2.0 * dfe_half_ns * real'(dfe_edge_number - dfe_edge);
    return (at - core_edge_time) / (core_low_ns + core_high_ns);
  endfunction

  // A crossing from an edge that falls close to a clk_core edge may take either of two clk_core
  // edges, so an aim takes only edges with some margin to both neighbours
  function automatic bit core_phase_clear(real periods);
    real phase;
    phase = periods - $floor(periods);
    return phase > 0.15 && phase < 0.85;
  endfunction

  // The status clear's probes are bound only by the gate check's top, and only into the RTL
  function automatic bit status_probed();
    return bsync_tb_status::probed_regs && bsync_tb_status::probed_sequencer;
  endfunction

  // Edges from a status clear to the nearest loss that the probe saw (positive for a loss before
  // the clear), or 9999 when it saw none
  function automatic int status_loss_offset(real clear_time);
    int best;
    int offset;
    best = 9999;
    foreach (bsync_tb_status::loss_times[i]) begin
      offset = int'((clear_time - bsync_tb_status::loss_times[i]) / (core_low_ns + core_high_ns));
      if ((offset < 0 ? -offset : offset) < (best < 0 ? -best : best)) best = offset;
    end
    return best;
  endfunction

  // A ring write to STATUS between two reads of it, each right after the other. State, beam and
  // block count must read the same on both sides of the write, and the model judges
  // continuity_lost in each read. The written data has bit 3 set and the other bits of the first
  // read inverted, so that a write that took its data would show. Words must be flowing, so that
  // the three fall inside a block.
  task automatic status_clear_between_reads(bit lost_before);
    bit [63:0] value_before;
    bit [63:0] value_after;
    wait_index(100, 200);
    reg_read(REG_STATUS, value_before);
    reg_write(REG_STATUS, {~value_before[63:4], 1'b1, ~value_before[2:0]});
    reg_read(REG_STATUS, value_after);
    note($sformatf("STATUS %h before its write, %h after", value_before, value_after));
    if (value_before[3] != lost_before) fail($sformatf("stimulus: continuity_lost %b before the clear", value_before[3]));
    if (value_after[2:0] != value_before[2:0] || value_after[6:4] != value_before[6:4] ||
        value_after[31:16] != value_before[31:16]) begin
      fail($sformatf("STATUS write changed state, beam or block count: %h before, %h after", value_before, value_after));
    end
  endtask

  // A loss of continuity from dropped words, with the samples going on after it
  task automatic status_loss_burst();
    dfe_burst(BURST_HALF_NS, 100.0);
    if (!model.continuity_lost) fail("stimulus: no loss of continuity in the burst");
  endtask

  // Status clears that meet a loss of continuity. Each loss is a word that carries a drop count
  // into an empty FIFO after a pause, so it enters the splitter a fixed number of edges after the
  // clk_dfe edge that writes it. A step picks that clk_dfe edge and the request's first clk_cfg
  // edge so that the word enters the splitter a chosen number of edges (the offset) after the
  // clk_core edge that follows the request's last byte. With the probes in place, each clear is
  // placed against the nearest loss, and one at the loss's own edge must leave the bit set.
  int sweep_latency = 8;
  int sweep_hits = 0;
  int sweep_read_zero = 0;
  int sweep_read_one = 0;

  task automatic status_clear_step(input int target, output bit done, output int offset, output bit lost);
    int best;
    int gap;
    int start;
    int word_edge;
    int word_core_edge;
    int pause_edge;
    int clears_before;
    int loss_offset;
    bit [63:0] value;
    done = 1'b0;

    // A burst fills the FIFO and drops words, and the words stop while the clock is still fast.
    // Once the FIFO has drained, words sent and never seen were dropped after the last word that
    // the FIFO took, and their count waits for the next word. Without them the burst is repeated.
    for (int tries = 0; tries < 8; tries++) begin
      dfe_burst_start(BURST_HALF_NS);
      wait_core(100);
      @(negedge clk_dfe);
      dfe_enable = 1'b0;
      dfe_half_ns = 2.0;
      wait_core(120);
      if (sent.size() > 0) break;
      dfe_enable = 1'b1;
    end
    pause_edge = core_edge;

    best = 1 << 30;
    for (int candidate = cfg_edge + 3; candidate < cfg_edge + 14; candidate++) begin
      if (!core_phase_clear(core_periods_to_cfg_edge(candidate + 11))) continue;
      for (int k = dfe_edge + 3; k < dfe_edge + 100; k++) begin
        if (!core_phase_clear(core_periods_to_dfe_edge(k))) continue;
        offset = int'($floor(core_periods_to_dfe_edge(k))) + sweep_latency -
                 (int'($floor(core_periods_to_cfg_edge(candidate + 11))) + 1);
        gap = (offset > target) ? offset - target : target - offset;
        if (gap < best) begin
          best = gap;
          start = candidate;
          word_edge = k;
        end
      end
    end

    clears_before = bsync_tb_status::clear_times.size();
    fork
      ring_job(JOB_WRITE, NODE_ID, OP_WRITE, REG_STATUS, 64'(target), 12, start, 1'b0);
      begin
        while (dfe_edge < word_edge - 2) @(negedge clk_dfe);
        @(posedge clk_dfe);
        #0.5;
        dfe_enable = 1'b1;
        @(posedge clk_dfe);
        #0.01;
        word_core_edge = core_edge;
        dfe_may_until_edge = dfe_edge;
        signal_counting = 1'b0;
      end
    join
    fifo_drops_open = 1'b0;
    if (drops_word_edge <= pause_edge) begin
      note($sformatf("status clear sweep, aim %0d: no word dropped at the end of the burst", target));
      return;
    end
    offset = drops_word_edge - job_first_core;
    sweep_latency = drops_word_edge - word_core_edge;
    reg_read(REG_STATUS, value);
    lost = value[3];
    done = 1'b1;
    if (lost) sweep_read_one++;
    else sweep_read_zero++;

    loss_offset = 9999;
    if (status_probed() && bsync_tb_status::clear_times.size() == clears_before + 1) begin
      loss_offset = status_loss_offset(bsync_tb_status::clear_times[clears_before]);
      if (loss_offset == 0) begin
        sweep_hits++;
        if (!lost) fail("a STATUS write cleared the loss at its own edge");
      end
    end else if (status_probed()) begin
      fail($sformatf("the probe saw %0d STATUS writes taken for one", bsync_tb_status::clear_times.size() - clears_before));
    end
    note($sformatf("status clear sweep, aim %0d: loss word %0d edges after the request, continuity_lost %b, clear %0d edges after the loss (probe)",
                   target, offset, lost, loss_offset));
  endtask

  // Every fourth offset from offset_low until a clear leaves the bit set. Then the offsets from one
  // below the last that read 0 to one above the first that read 1, where the clear met the loss,
  // until the ports have shown each of them twice. A step may land an edge off its aim, so this
  // takes up to four passes.
  task automatic status_clear_sweep(int offset_low, int offset_high);
    int low;
    int high;
    int offset;
    int met[];
    bit done;
    bit lost;
    low = offset_low;
    high = offset_high;
    for (int target = offset_low; target <= offset_high; target += 4) begin
      status_clear_step(target, done, offset, lost);
      if (done && !lost) low = offset;
      if (done && lost) begin
        high = offset;
        break;
      end
    end
    if (high >= low) begin
      met = new[high - low + 3];
      for (int pass = 0; pass < 4; pass++) begin
        for (int target = low - 1; target <= high + 1; target++) begin
          if (met[target - low + 1] >= 2) continue;
          status_clear_step(target, done, offset, lost);
          if (done && offset >= low - 1 && offset <= high + 1) met[offset - low + 1]++;
        end
      end
    end

    note($sformatf("status clear sweep: continuity_lost read 0 after %0d clears and 1 after %0d", sweep_read_zero,
                   sweep_read_one));
    if (sweep_read_zero == 0 || sweep_read_one == 0) fail("stimulus: the status clear sweep did not cross the clear");
    if (status_probed()) begin
      note($sformatf("status clears at the edge of a loss: %0d", sweep_hits));
      if (sweep_hits == 0) fail("stimulus: no status clear met a loss at its edge");
    end else begin
      note("status clears at the edge of a loss: no probe, not counted");
    end
  endtask

  // Number of the first clk_cfg edge after time at
  function automatic int cfg_edge_after(real at);
    return cfg_edge + int'($floor((at - cfg_edge_time) / 10.0)) + 1;
  endfunction

  // Time at which the core leaves a reset released just now, its second clk_core edge after the
  // release
  function automatic real core_reset_end();
    return core_edge_time + 2.0 * (core_low_ns + core_high_ns);
  endfunction

  // A dfe reset released just now ends once both sides are released, the write side at its
  // second clk_dfe edge after the release and the core at its second clk_core edge
  function automatic real dfe_reset_end();
    real write_side;
    write_side = dfe_edge_time[dfe_edge_time.size() - 1] + 4.0 * dfe_half_ns;
    return (write_side > core_reset_end()) ? write_side : core_reset_end();
  endfunction

  // A STATUS write whose first byte is taken at cfg edge start_edge, the first after a reset ends.
  // It is sent from here, because the ring agent would start it a cycle late, so the agent must be
  // idle. The write must be answered as every write and its clear must act. Every loss before it
  // must have ended before the write reached the core, so that the model allows only 0 after it.
  task automatic status_write_at(int start_edge, string reset_name);
    bit [7:0] opcode;
    bit [63:0] echo;
    ring_exchange(OP_WRITE, REG_STATUS, '1, start_edge, opcode, echo, job_last_edge);
    check_write(REG_STATUS, '1, opcode, echo);
    if (first_edge_last != start_edge) begin
      fail($sformatf("stimulus: STATUS write at cfg edge %0d, not at %0d, the first after the %s reset", first_edge_last,
                     start_edge, reset_name));
    end
    if (model.continuity.values_at(job_last_core + 1) != 2'b01) begin
      fail($sformatf("stimulus: a loss meets the STATUS write after the %s reset", reset_name));
    end
    note($sformatf("STATUS write at the first cfg edge after the %s reset (%0d): response %h", reset_name, start_edge,
                   opcode));
  endtask

  // Cfg resets that meet a STATUS write with continuity_lost set. A reset in the request's frame
  // must leave the bit set. From the last byte on the core may have taken the write, so either
  // value passes. The last step comes two edges before the edge that began a plain write's
  // response, because the crossings move a response by a cycle either way.
  int status_cut_kept = 0;
  int status_cut_cleared = 0;

  task automatic status_cfg_reset_step(int cycles);
    bit [63:0] value_before;
    bit [63:0] value_after;
    int request_edge;
    status_loss_burst();
    reg_read(REG_STATUS, value_before);
    if (cycles < 0) begin
      fork
        ring_send_frame(NODE_ID, OP_WRITE, REG_STATUS, '1, 12);
        begin
          repeat (7) @(negedge clk_cfg);
          #1.0;
          cfg_reset_pulse(80.0);
        end
      join
    end else begin
      ring_send_frame(NODE_ID, OP_WRITE, REG_STATUS, '1, 12);
      request_edge = request_core_edge;
      repeat (cycles) @(posedge clk_cfg);
      #1.0;
      if (out_active || responses.size() != 0) fail("stimulus: the response to the STATUS write began before the cfg reset");
      model.status_clear_cut(request_edge, core_edge_at_cfg_edge(job_last_edge + 48));
      cfg_reset_pulse(60.0);
    end
    repeat (70) @(negedge clk_cfg);
    if (responses.size() != 0) fail($sformatf("response to a STATUS write that a cfg reset met: %s", frame_text(responses[0])));
    responses.delete();
    reg_read(REG_STATUS, value_after);
    if (value_after[2:0] != value_before[2:0] || value_after[6:4] != value_before[6:4]) begin
      fail($sformatf("STATUS write that a cfg reset met changed state or beam: %h before, %h after", value_before,
                     value_after));
    end
    if (cycles >= 0 && value_after[3]) status_cut_kept++;
    if (cycles >= 0 && !value_after[3]) status_cut_cleared++;
    if (cycles < 0) begin
      note($sformatf("cfg reset in the STATUS write's frame: continuity_lost %b", value_after[3]));
    end else begin
      note($sformatf("cfg reset %0d cfg edges after the STATUS write's last byte: continuity_lost %b", cycles,
                     value_after[3]));
    end
  endtask

  task automatic status_cfg_reset_sweep();
    int respond_after;
    status_loss_burst();
    reg_write(REG_STATUS, '1);
    respond_after = job_latency;
    if (respond_after < 4) fail($sformatf("stimulus: STATUS write answered %0d cycles after the request", respond_after));
    for (int cycles = -1; cycles <= respond_after - 3; cycles++) status_cfg_reset_step(cycles);
    note($sformatf("STATUS writes met by a cfg reset after the last byte: %0d cleared, %0d kept (plain write answered after %0d cycles)",
                   status_cut_cleared, status_cut_kept, respond_after));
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
