// Core-side drivers and checkers, included in bsync_tb

  // Requests from the run sequences
  bit strobe_request = 1'b0;
  bit [2:0] strobe_request_beam;
  bit [23:0] strobe_request_time;
  int strobe_last_edge = -1;
  bit strobe_last_ignored = 1'b0;
  bit ready_request = 1'b1;
  bit ready_driven = 1'b0;
  int discard_edges[$];

  // Samples out
  int dmd_part = 0;
  int dmd_first_edge;
  int dmd_seen_i[CARRIERS];
  int dmd_seen_q[CARRIERS];
  longint words_seen = 0;
  longint words_dropped = 0;
  int word_edge_previous = 0;
  int word_edge_latest = 0;
  int splitter_edge_latest = 0;
  int drops_word_edge = 0;
  int block_start_edge = 0;
  longint core_flush_first = 0;

  // Words that the FIFO accepted, with the time at which the core took each
  typedef struct {
    longint index;
    real taken;
  } taken_word_t;

  taken_word_t taken_recent[$];

  // Handover seen at the port
  int load_edge_new = 0;
  int load_edge_old = 0;
  int load_strobe_edge = 0;
  int loads_seen = 0;

  // Fields last seen on the outputs, compared in cycles without valid. Nothing is known until
  // a core reset has acted, because a netlist starts from a random state.
  bit dmd_fields_known = 1'b0;
  bit [1:0] dmd_last_carrier;
  bit [9:0] dmd_last_i;
  bit [9:0] dmd_last_q;
  bit corr_carrier_known = 1'b0;
  bit corr_word_known = 1'b0;
  bit [1:0] corr_last_carrier;
  // Kept in four states, so that an unknown corr_word before the first word matches itself
  logic [95:0] corr_last_word;

  // Correction port
  bit shown_valid = 1'b0;
  bit [1:0] shown_carrier;
  bit [95:0] shown_word;
  bit [95:0] words_taken[$];
  int grace_until = -1;
  bit grace_valid[CARRIERS];
  bit [95:0] grace_word[CARRIERS];
  int corr_wait_limit = 420;
  int corr_present_edge[CARRIERS];

  function automatic int sext10(bit [9:0] value);
    return int'(sext(value, 10));
  endfunction

  // A core reset acts at the first clk_core edge after rst_core_n falls, so every core output is
  // judged from that edge to the release
  function automatic bit core_quiet();
    return core_in_reset && core_edge >= core_reset_edge + 1;
  endfunction

  function automatic bit words_match(int expected_i[CARRIERS], int expected_q[CARRIERS]);
    for (int c = 0; c < CARRIERS; c++) begin
      if (expected_i[c] != dmd_seen_i[c] || expected_q[c] != dmd_seen_q[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A word is dropped only at a full FIFO: 16 words accepted before it and not yet taken by the
  // core as the write side sees it. The read pointer reaches the write side through a two-flop
  // synchronizer, so a take counts only from the clk_dfe edge two before the drop.
  function automatic void check_full(sent_word_t dropped);
    real seen_until;
    int held;
    if (dropped.sample_edge < 3 || dropped.sample_edge - 3 >= dfe_edge_time.size()) begin
      fail($sformatf("no clk_dfe edge time for the dropped word %0d", dropped.index));
      return;
    end
    // A take in the same picosecond as that edge is counted as not yet seen
    seen_until = dfe_edge_time[dropped.sample_edge - 3] - 0.001;
    held = 0;
    foreach (taken_recent[i]) begin
      if (taken_recent[i].index < dropped.index && taken_recent[i].taken >= seen_until) held++;
    end
    if (held < 16) fail($sformatf("word %0d dropped with %0d words in the FIFO", dropped.index, held));
  endfunction

  function automatic void check_word();
    int splitter_edge;
    int expected_i[CARRIERS];
    int expected_q[CARRIERS];
    int chosen;
    sent_word_t entry;
    string text;
    int updates_before;
    int commits_before;

    splitter_edge = dmd_first_edge - SPLITTER_TO_DMD;
    splitter_edge_latest = splitter_edge;
    if (sent.size() == 0) begin
      fail($sformatf("word on dmd_* at edge %0d with no word sent", dmd_first_edge));
      return;
    end

    // Words that the interface lets the core lose are skipped when they do not match
    chosen = -1;
    for (int i = 0; i < sent.size(); i++) begin
      if (sent[i].policy == WORD_MUST || sent[i].restart) begin
        chosen = i;
        break;
      end
      model.peek_word(splitter_edge, sent[i].data, expected_i, expected_q);
      if (words_match(expected_i, expected_q)) begin
        chosen = i;
        break;
      end
    end
    if (chosen < 0) chosen = 0;
    for (int i = 0; i < chosen; i++) begin
      entry = sent.pop_front();
      words_dropped++;
      if (fifo_drops_open) check_full(entry);
    end
    entry = sent.pop_front();
    taken_recent.push_back('{index: entry.index, taken: $realtime - core_high_ns - SPLITTER_TO_DMD * (core_low_ns + core_high_ns)});
    if (taken_recent.size() > 64) void'(taken_recent.pop_front());

    // A handover that met a ring write of its entry used one of the two entries
    if (model.alternative_open) begin
      bit main_matches;
      bit other_matches;
      int other_i[CARRIERS];
      int other_q[CARRIERS];
      model.peek_word(splitter_edge, entry.data, expected_i, expected_q);
      main_matches = words_match(expected_i, expected_q);
      model.peek_alternative(entry.data, other_i, other_q);
      other_matches = words_match(other_i, other_q);
      if (other_matches && !main_matches) begin
        model.choose_alternative();
        note("handover used the entry as rewritten by the ring");
      end else if (main_matches && !other_matches) begin
        model.alternative_open = 1'b0;
        note("handover used the entry as it stood before the ring write");
      end
    end

    // The dfe reset's loss came at its edge tD, in order with the strobes, and the first word after
    // the reset is word 0, which takes the load of a strobe made after tD
    if (entry.restart) model.restart_count();
    if (model.word_count % BLOCK_WORDS == 0) block_start_edge = splitter_edge;
    updates_before = model.updates_sent;
    commits_before = model.writebacks_committed;
    model.take_word(splitter_edge, entry.data, expected_i, expected_q);
    if (entry.restart) gate_continuity(splitter_edge, 1'b0);

    // Every word presented from the core reset's fall to this one was dropped by the flush
    if (core_drops_pending) begin
      core_drops_pending = 1'b0;
      model.count_reset_drops(int'(entry.index - core_flush_first), splitter_edge);
      gate_continuity(splitter_edge, 1'b0);
      drops_word_edge = splitter_edge;
    end

    // Words that a full FIFO dropped reach the core as a count with the next word it takes
    if (fifo_drops_open && chosen > 0 && !entry.restart) begin
      model.tear_update(splitter_edge);
      model.count_drops(chosen, splitter_edge);
      gate_continuity(splitter_edge, 1'b1);
      drops_word_edge = splitter_edge;
    end
    words_seen++;
    gate_word(splitter_edge, updates_before, commits_before);

    if (!words_match(expected_i, expected_q)) begin
      text = "";
      for (int c = 0; c < CARRIERS; c++) begin
        text = {text, $sformatf(" c%0d (%0d,%0d)/(%0d,%0d)", c, dmd_seen_i[c], dmd_seen_q[c], expected_i[c], expected_q[c])};
      end
      fail($sformatf("dmd word %0d (block %0d index %0d) from edge %0d, seen/expected:%s",
                     model.word_count - 1, (model.word_count - 1) / BLOCK_WORDS, (model.word_count - 1) % BLOCK_WORDS,
                     dmd_first_edge, text));
    end

    word_edge_previous = word_edge_latest;
    word_edge_latest = dmd_first_edge;
    if (model.event_load) begin
      model.event_load = 1'b0;
      load_edge_new = dmd_first_edge;
      load_edge_old = word_edge_previous;
      load_strobe_edge = model.load_post_edge - LOAD_POST_EDGES;
      loads_seen++;
      plant_signal(entry.index);
    end
  endfunction

  // The fields change only at an edge that shows a new sample, and a core reset clears them
  function automatic void monitor_dmd_fields();
    if (core_quiet()) begin
      if (dmd_carrier !== 2'd0 || dmd_i !== 10'd0 || dmd_q !== 10'd0) begin
        fail($sformatf("dmd_carrier %0d, dmd_i %h, dmd_q %h at edge %0d of the core reset, expected 0",
                       dmd_carrier, dmd_i, dmd_q, core_edge - core_reset_edge));
      end
      dmd_fields_known = 1'b1;
    end else if (core_in_reset) begin
      dmd_fields_known = 1'b0;
    end else if (dmd_fields_known && dmd_valid === 1'b0) begin
      if (dmd_carrier !== dmd_last_carrier || dmd_i !== dmd_last_i || dmd_q !== dmd_last_q) begin
        fail($sformatf("dmd_* changed with dmd_valid 0: carrier %0d i %h q %h, held carrier %0d i %h q %h",
                       dmd_carrier, dmd_i, dmd_q, dmd_last_carrier, dmd_last_i, dmd_last_q));
      end
    end
    dmd_last_carrier = dmd_carrier;
    dmd_last_i = dmd_i;
    dmd_last_q = dmd_q;
  endfunction

  function automatic void monitor_dmd();
    if (core_quiet()) begin
      if (dmd_valid !== 1'b0) fail($sformatf("dmd_valid is not 0 at edge %0d of the core reset", core_edge - core_reset_edge));
      dmd_part = 0;
      return;
    end
    if (core_in_reset) begin
      dmd_part = 0;
      return;
    end
    if (dmd_valid !== 1'b1) begin
      if (dmd_valid !== 1'b0) fail("dmd_valid is unknown");
      if (dmd_part != 0) fail($sformatf("dmd_valid fell after carrier %0d of a word", dmd_part - 1));
      dmd_part = 0;
      return;
    end
    if (dmd_carrier != dmd_part[1:0]) begin
      fail($sformatf("dmd_carrier %0d where carrier %0d was due", dmd_carrier, dmd_part));
      dmd_part = (dmd_carrier == 2'd0) ? 0 : -1;
      if (dmd_part < 0) begin
        dmd_part = 0;
        return;
      end
    end
    if (dmd_part == 0) dmd_first_edge = core_edge;
    dmd_seen_i[dmd_part] = sext10(dmd_i);
    dmd_seen_q[dmd_part] = sext10(dmd_q);
    dmd_part++;
    if (dmd_part == CARRIERS) begin
      dmd_part = 0;
      check_word();
    end
  endfunction

  // Without corr_valid the port shows the last presented word. A core reset clears corr_carrier
  // and keeps corr_word, whose value is undefined until the first word of the run.
  function automatic void monitor_corr_fields();
    if (core_quiet()) begin
      if (corr_carrier !== 2'd0) fail($sformatf("corr_carrier %0d at edge %0d of the core reset, expected 0", corr_carrier, core_edge - core_reset_edge));
      corr_carrier_known = 1'b1;
    end else if (core_in_reset) begin
      corr_carrier_known = 1'b0;
    end else if (corr_carrier_known && corr_valid === 1'b0 && corr_carrier !== corr_last_carrier) begin
      fail($sformatf("corr_carrier changed from %0d to %0d with corr_valid 0", corr_last_carrier, corr_carrier));
    end
    if (corr_word_known && corr_valid !== 1'b1 && corr_word !== corr_last_word) begin
      if (core_in_reset) fail($sformatf("corr_word changed in the core reset: %h to %h", corr_last_word, corr_word));
      else fail($sformatf("corr_word changed with corr_valid 0: %h to %h", corr_last_word, corr_word));
    end
    if (core_quiet()) corr_word_known = 1'b1;
    corr_last_carrier = corr_carrier;
    corr_last_word = corr_word;
  endfunction

  // Correction words: stable until taken, in the queue's order and bit-exact
  function automatic void monitor_corr();
    bit taken;
    string message;
    int lowest;
    if (core_quiet()) begin
      if (corr_valid !== 1'b0) fail($sformatf("corr_valid is not 0 at edge %0d of the core reset", core_edge - core_reset_edge));
      shown_valid = 1'b0;
      return;
    end
    if (core_in_reset) begin
      shown_valid = 1'b0;
      return;
    end
    taken = shown_valid && ready_driven;
    if (taken) begin
      model.queue_take();
      words_taken.push_back(shown_word);
    end
    if (corr_valid === 1'b1) begin
      if (shown_valid && !taken) begin
        if (corr_carrier != shown_carrier || corr_word != shown_word) begin
          fail($sformatf("presented word changed before it was taken: carrier %0d %h to carrier %0d %h",
                         shown_carrier, shown_word, corr_carrier, corr_word));
        end
      end else begin
        message = model.queue_present(corr_carrier, corr_word);
        corr_present_edge[corr_carrier] = core_edge;
        if (message != "") begin
          lowest = -1;
          for (int c = CARRIERS - 1; c >= 0; c--) begin
            if (grace_valid[c]) lowest = c;
          end
          if (core_edge <= grace_until && lowest == corr_carrier && grace_word[lowest] == corr_word) begin
            grace_valid[lowest] = 1'b0;
            model.port_valid = 1'b1;
          end else begin
            fail($sformatf("correction port: %s", message));
          end
        end
      end
    end else begin
      if (corr_valid !== 1'b0) fail("corr_valid is unknown");
      if (shown_valid && !taken) begin
        fail($sformatf("presented word of carrier %0d withdrawn before it was taken", shown_carrier));
      end
      if (model.queue_has_pending() && !model.port_valid && core_edge > model.update_dump_edge + corr_wait_limit) begin
        fail($sformatf("pending correction word of carrier %0d not presented %0d cycles after the dump",
                       model.queue_lowest(), core_edge - model.update_dump_edge));
        model.queue_discard();
      end
    end
    shown_valid = corr_valid === 1'b1;
    shown_carrier = corr_carrier;
    shown_word = corr_word;
  endfunction

  // Pending words die with a strobe; a word that was already on its way may still appear for two edges
  function automatic void process_discards();
    while (discard_edges.size() > 0 && discard_edges[0] <= core_edge) begin
      void'(discard_edges.pop_front());
      for (int c = 0; c < CARRIERS; c++) begin
        grace_valid[c] = model.pending_valid[c];
        grace_word[c] = model.pending_word[c];
      end
      grace_until = core_edge + 2;
      model.queue_discard();
    end
  endfunction

  function automatic void drive_core_inputs();
    bit ignored;
    ready_driven = ready_request;
    corr_ready = ready_request;
    if (strobe_request) begin
      ho_strobe = 1'b1;
      ho_beam = strobe_request_beam;
      ho_time = strobe_request_time;
      strobe_request = 1'b0;
      strobe_last_edge = core_edge + 1;
      ignored = core_in_reset || !rst_core_n || strobe_last_edge < core_release_edge + 2;
      strobe_last_ignored = ignored;
      if (!ignored) begin
        model.strobe(strobe_last_edge, strobe_request_beam, strobe_request_time);
        discard_edges.push_back(strobe_last_edge);
        gate_strobe(strobe_last_edge);
      end
    end else begin
      ho_strobe = 1'b0;
      ho_beam = '0;
      ho_time = '0;
    end
  endfunction

  always @(negedge clk_core) begin
    monitor_dmd_fields();
    monitor_dmd();
    monitor_corr_fields();
    monitor_corr();
    process_discards();
    drive_core_inputs();
    gate_watch();
  end
