// Region gate enables against the Clock gating table, included in bsync_tb. They are judged
// only in the gate check, whose probes write bsync_tb_gates.

  localparam int GATE_INGRESS = 0;
  localparam int GATE_WIPEOFF = 1;
  localparam int GATE_REPLICA = 2;
  localparam int GATE_CAPTURE = 3;
  localparam int GATE_SEARCH = 4;
  localparam int GATE_TRACK = 5;
  localparam int GATE_SEQ = 6;
  localparam int GATE_EGRESS = 7;
  localparam int GATE_CFG = 8;
  localparam int GATE_REGIONS = bsync_tb_gates::REGIONS;
  localparam bit [GATE_REGIONS-1:0] GATE_ALL = '1;

  // An edge is judged this many edges late, when the samples around it have reached dmd_*
  localparam int GATE_LAG = 48;
  localparam int GATE_SPAN = 8192;
  localparam int GATE_OPEN = 32'h7FFF_FFFF;

  // Margins in edges around what the bench sees at the ports
  localparam int GATE_WORDS_DUE = 420;
  localparam int GATE_POST_DUE = 210;
  localparam int GATE_SEARCH_LONG = 4000;

  string gate_names[GATE_REGIONS] = '{"ingress", "wipeoff", "replica", "capture", "search", "track", "seq",
                                      "egress", "cfg"};

  typedef struct {
    int region;
    int first;
    int last;
    int tag;
  } gate_span_t;

  bit [GATE_REGIONS-1:0] gate_history[GATE_SPAN];
  bit [GATE_REGIONS-1:0] gate_busy_mark[GATE_SPAN];
  bit [GATE_REGIONS-1:0] gate_need_mark[GATE_SPAN];
  bit gate_word_mark[GATE_SPAN];
  gate_span_t gate_busy_spans[$];
  gate_span_t gate_need_spans[$];
  int gate_tags = 0;
  int gate_edge = 0;
  bit gate_active = 1'b0;
  int gate_closed_checks[GATE_REGIONS];
  int gate_open_checks[GATE_REGIONS];
  int gate_misses[GATE_REGIONS][2];

  // Memory clock gates, judged by their own probes at every edge of the region clock
  localparam int MEMORY_GATES = bsync_tb_gates::MEMORY_GATES;
  bit memory_active = 1'b0;
  int memory_misses[MEMORY_GATES][3];

  // The handover pipeline's gate, open while the sequencer loads. Spans of region 1 need it
  // open, those of region 0 allow it.
  bit load_active = 1'b0;
  bit load_passed[GATE_SPAN];
  gate_span_t load_spans[$];
  int load_open_checks = 0;
  int load_closed_checks = 0;
  int load_misses[2];

  // Work that the bench has seen start and not yet end
  int gate_load_edge = -1;
  int gate_load_busy = 0;
  int gate_init_need = 0;
  int gate_wb_dump = -1;
  int gate_wb_busy = 0;
  bit gate_dwell_live = 1'b0;
  longint gate_dwell_first;
  int gate_dwell_blocks;
  int gate_capture_busy = 0;
  int gate_capture_need = 0;
  int gate_capture_rest = 0;
  int gate_capture_rest_edge;
  int gate_search_busy = 0;
  int gate_search_need = 0;
  int gate_slip_busy = 0;
  int gate_adjust_busy = 0;
  int gate_seq_need = 0;
  int gate_seq_busy = 0;

  // Ring transaction with node 0x42
  bit gate_ring_active = 1'b0;
  int gate_ring_region = -1;
  real gate_ring_quiet_ns = 0.0;
  real gate_dfe_quiet_ns = 0.0;

  function automatic int gate_span_add(ref gate_span_t spans[$], bit [GATE_REGIONS-1:0] regions, int first, int last);
    gate_tags++;
    for (int r = 0; r < GATE_REGIONS; r++) begin
      if (regions[r]) spans.push_back('{region: r, first: first, last: last, tag: gate_tags});
    end
    return gate_tags;
  endfunction

  function automatic int gate_busy(bit [GATE_REGIONS-1:0] regions, int first, int last);
    return gate_span_add(gate_busy_spans, regions, first, last);
  endfunction

  function automatic int gate_need(bit [GATE_REGIONS-1:0] regions, int first, int last);
    return gate_span_add(gate_need_spans, regions, first, last);
  endfunction

  // Ends an open span; a tag of 0 is no span
  function automatic void gate_end(int tag, int last);
    if (tag == 0) return;
    foreach (gate_busy_spans[i]) if (gate_busy_spans[i].tag == tag && gate_busy_spans[i].last > last) gate_busy_spans[i].last = last;
    foreach (gate_need_spans[i]) if (gate_need_spans[i].tag == tag && gate_need_spans[i].last > last) gate_need_spans[i].last = last;
  endfunction

  function automatic bit [GATE_REGIONS-1:0] gate_spans_at(ref gate_span_t spans[$], int edge_number);
    bit [GATE_REGIONS-1:0] regions;
    regions = '0;
    foreach (spans[i]) begin
      if (spans[i].first <= edge_number && edge_number <= spans[i].last) regions[spans[i].region] = 1'b1;
    end
    return regions;
  endfunction

  function automatic void gate_spans_prune(ref gate_span_t spans[$], int edge_number);
    gate_span_t kept[$];
    foreach (spans[i]) if (spans[i].last >= edge_number) kept.push_back(spans[i]);
    spans = kept;
  endfunction

  function automatic void gate_mark(bit need, bit [GATE_REGIONS-1:0] regions, int edge_number);
    if (edge_number <= gate_edge - GATE_LAG || edge_number >= gate_edge + GATE_SPAN - GATE_LAG) return;
    if (need) gate_need_mark[edge_number % GATE_SPAN] |= regions;
    else gate_busy_mark[edge_number % GATE_SPAN] |= regions;
  endfunction

  function automatic bit gate_words_between(int first, int last);
    for (int e = first; e <= last; e++) begin
      if (e >= 0 && gate_word_mark[e % GATE_SPAN]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Samples: a word whose carrier-0 sample was in the splitter at edge e has its samples in
  // S from e to e + 3, in N1 to W one to four edges later and in E1, E2 five and six edges later
  function automatic void gate_samples(int edge_number, output bit [GATE_REGIONS-1:0] need,
                                       output bit [GATE_REGIONS-1:0] busy);
    need = '0;
    busy = '0;
    need[GATE_INGRESS] = gate_words_between(edge_number - 4, edge_number);
    busy[GATE_INGRESS] = gate_words_between(edge_number - 6, edge_number + 8);
    need[GATE_WIPEOFF] = gate_words_between(edge_number - 8, edge_number - 1);
    busy[GATE_WIPEOFF] = gate_words_between(edge_number - 10, edge_number + 1);
    need[GATE_REPLICA] = need[GATE_WIPEOFF];
    busy[GATE_REPLICA] = gate_words_between(edge_number - 12, edge_number + 1);
    need[GATE_EGRESS] = gate_words_between(edge_number - 10, edge_number - 5);
    busy[GATE_EGRESS] = gate_words_between(edge_number - 12, edge_number - 3);
  endfunction

  function automatic void gate_miss(int region, bit closed, int edge_number);
    gate_misses[region][closed]++;
    if (gate_misses[region][closed] <= 3) begin
      fail($sformatf("%s gate %s at edge %0d, where the region %s", gate_names[region], closed ? "closed" : "open",
                     edge_number, closed ? "has work" : "has none"));
    end
  endfunction

  function automatic void gate_judge(int edge_number);
    bit [GATE_REGIONS-1:0] enable;
    bit [GATE_REGIONS-1:0] need;
    bit [GATE_REGIONS-1:0] busy;
    bit [GATE_REGIONS-1:0] sample_need;
    bit [GATE_REGIONS-1:0] sample_busy;
    int index;
    index = edge_number % GATE_SPAN;
    enable = gate_history[index];
    gate_samples(edge_number, sample_need, sample_busy);
    need = gate_need_mark[index] | sample_need | gate_spans_at(gate_need_spans, edge_number);
    busy = need | gate_busy_mark[index] | sample_busy | gate_spans_at(gate_busy_spans, edge_number);
    for (int r = 0; r < GATE_REGIONS; r++) begin
      if (need[r]) begin
        gate_open_checks[r]++;
        if (!enable[r]) gate_miss(r, 1'b1, edge_number);
      end else if (!busy[r]) begin
        gate_closed_checks[r]++;
        if (enable[r]) gate_miss(r, 1'b0, edge_number);
      end
    end
    gate_need_mark[index] = '0;
    gate_busy_mark[index] = '0;
    if (edge_number >= 16) gate_word_mark[(edge_number - 16) % GATE_SPAN] = 1'b0;
    if (edge_number % 256 == 0) begin
      gate_spans_prune(gate_busy_spans, edge_number);
      gate_spans_prune(gate_need_spans, edge_number);
    end
  endfunction

  function automatic void memory_miss(bsync_tb_gates::memory_miss_t miss);
    string name;
    name = bsync_tb_gates::memory_names[miss.gate];
    memory_misses[miss.gate][miss.kind]++;
    if (memory_misses[miss.gate][miss.kind] <= 3) begin
      case (miss.kind)
        0: fail($sformatf("%s memory clock gate open at edge %0d, where the macro is not accessed", name, miss.edge_number));
        1: fail($sformatf("%s memory clock gate closed at edge %0d, where the macro is accessed", name, miss.edge_number));
        default: fail($sformatf("%s memory enable unknown before edge %0d", name, miss.edge_number));
      endcase
    end
  endfunction

  // The sequencer loads from the edge after a strobe's, so the gate passes t0 + 2 to the posting
  // edge, and one edge more either side is allowed
  function automatic int load_span(bit need, int first, int last);
    bit [GATE_REGIONS-1:0] kind;
    kind = '0;
    if (need) kind[1] = 1'b1;
    else kind[0] = 1'b1;
    return gate_span_add(load_spans, kind, first, last);
  endfunction

  function automatic void load_window(int t0);
    void'(load_span(1'b1, t0 + 2, t0 + LOAD_POST_EDGES));
    void'(load_span(1'b0, t0 + 1, t0 + LOAD_POST_EDGES + 1));
  endfunction

  // A loss or a reset at about edge d ends the load, so the gate need not be open from there on
  function automatic void load_stop(int d);
    foreach (load_spans[i]) if (load_spans[i].region == 1 && load_spans[i].last > d) load_spans[i].last = d;
  endfunction

  function automatic void load_judge(int edge_number);
    bit [GATE_REGIONS-1:0] spans;
    bit passed;
    passed = load_passed[edge_number % GATE_SPAN];
    spans = gate_spans_at(load_spans, edge_number);
    if (spans[1]) begin
      load_open_checks++;
      if (!passed) load_miss(1'b1, edge_number);
    end else if (!spans[0]) begin
      load_closed_checks++;
      if (passed) load_miss(1'b0, edge_number);
    end
    load_passed[edge_number % GATE_SPAN] = 1'b0;
    if (edge_number % 256 == 0) gate_spans_prune(load_spans, edge_number);
  endfunction

  function automatic void load_miss(bit closed, int edge_number);
    load_misses[closed]++;
    if (load_misses[closed] <= 3) begin
      fail($sformatf("load clock gate %s at edge %0d, where the sequencer %s", closed ? "closed" : "open", edge_number,
                     closed ? "loads" : "does not load"));
    end
  endfunction

  // In the gate check the probes must name every region, every memory gate, every macro port
  // behind one and the pipeline gate, and every ICG cell must be one of them. The testbench
  // alone has none and judges nothing here.
  initial begin
    #0.1;
    gate_active = bsync_tb_gates::probed == GATE_ALL;
    if (!gate_active && (bsync_tb_gates::probes > 0 || bsync_tb_gates::required)) begin
      fail($sformatf("clock gate probes found %0d cells, regions %b", bsync_tb_gates::probes, bsync_tb_gates::probed));
    end
    memory_active = bsync_tb_gates::memory_probed == '1 && bsync_tb_gates::access_probed == '1;
    if (!memory_active && (bsync_tb_gates::probes > 0 || bsync_tb_gates::required)) begin
      fail($sformatf("memory clock gate probes found gates %b, macro ports %b", bsync_tb_gates::memory_probed,
                     bsync_tb_gates::access_probed));
    end
    load_active = bsync_tb_gates::load_probed == 1;
    if (!load_active && (bsync_tb_gates::probes > 0 || bsync_tb_gates::required)) begin
      fail($sformatf("load clock gate probes found %0d cells", bsync_tb_gates::load_probed));
    end
    foreach (bsync_tb_gates::unknown_cells[i]) fail($sformatf("clock gate cell of no known gate: %s", bsync_tb_gates::unknown_cells[i]));
  end

  always @(posedge clk_core) begin
    gate_edge++;
    gate_history[gate_edge % GATE_SPAN] = bsync_tb_gates::enable_seen;
    // The enable registers power up unknown and take the reset at the first two edges
    if (gate_active && gate_edge > GATE_LAG + 2) gate_judge(gate_edge - GATE_LAG);

    // The memory gates' probes judge at the falling edge and read the number of this edge
    bsync_tb_gates::core_edge = gate_edge;
    bsync_tb_gates::memory_judging = memory_active && gate_edge > 2;
    while (bsync_tb_gates::memory_misses.size() > 0) memory_miss(bsync_tb_gates::memory_misses.pop_front());

    // Edges before the first two, which the unknown power-up state may pass, are never judged
    while (bsync_tb_gates::load_edges.size() > 0) begin
      int passed;
      passed = bsync_tb_gates::load_edges.pop_front();
      if (passed > 2) load_passed[passed % GATE_SPAN] = 1'b1;
    end
    if (gate_active && load_active && gate_edge > GATE_LAG + 2) load_judge(gate_edge - GATE_LAG);
  end

  // What the ports show now, for the next edge; called at the falling edge after the inputs
  function automatic void gate_watch();
    int next;
    next = core_edge + 1;

    // Every gate opens in a core reset and stays open to the second edge after its release
    if (core_in_reset || !rst_core_n) begin
      if (next >= core_reset_edge + 3) gate_mark(1'b1, GATE_ALL, next);
      gate_mark(1'b0, GATE_ALL, next);
      gate_mark(1'b0, GATE_ALL, next + 1);
    end else if (next <= core_release_edge + 1) begin
      gate_mark(1'b1, GATE_ALL, next);
    end
    if (next <= core_release_edge + 8) gate_mark(1'b0, GATE_ALL, next);

    // A dfe reset flushes, discards and idles the sequencer, so every region may work
    if (!rst_dfe_n) gate_dfe_quiet_ns = $realtime + 60.0;
    if ($realtime < gate_dfe_quiet_ns) gate_mark(1'b0, GATE_ALL, next);

    // Correction port
    if (corr_valid === 1'b1) begin
      gate_mark(1'b0, 1 << GATE_EGRESS, next);
      gate_mark(1'b0, 1 << GATE_EGRESS, next + 1);
      if (corr_ready) gate_mark(1'b1, 1 << GATE_EGRESS, next);
    end
    if (model.queue_has_pending() || model.port_valid) begin
      gate_mark(1'b0, 1 << GATE_EGRESS, next);
      gate_mark(1'b0, 1 << GATE_EGRESS, next + 1);
    end

    // Ring access on its way
    if (gate_ring_active || $realtime < gate_ring_quiet_ns) begin
      gate_mark(1'b0, 1 << GATE_CFG, next);
      gate_mark(1'b0, 1 << GATE_CFG, next + 1);
      if (gate_ring_region >= 0) begin
        gate_mark(1'b0, 1 << gate_ring_region, next);
        gate_mark(1'b0, 1 << gate_ring_region, next + 1);
      end
    end
  endfunction

  // Discard by a strobe, a dfe reset or lost continuity at edge d
  function automatic void gate_discard(int d, bit to_idle);
    gate_end(gate_load_busy, d + 2);
    gate_load_busy = 0;
    gate_load_edge = -1;
    gate_end(gate_wb_busy, d + 2);
    gate_wb_busy = 0;
    gate_wb_dump = -1;
    if (gate_dwell_live) begin
      gate_end(gate_capture_need, d - 1);
      gate_end(gate_search_need, d - 1);
      // A discard stops neither the capture of the current block nor a replay that has started
      if (gate_capture_busy != 0) begin
        gate_capture_rest = gate_capture_busy;
        gate_capture_rest_edge = d + 1100;
      end
      gate_end(gate_search_busy, d + 128);
      gate_end(gate_slip_busy, d + 4);
      gate_end(gate_adjust_busy, d + 64);
      gate_dwell_live = 1'b0;
    end
    gate_capture_need = 0;
    gate_search_need = 0;
    gate_capture_busy = 0;
    gate_search_busy = 0;
    gate_slip_busy = 0;
    gate_adjust_busy = 0;
    if (to_idle) begin
      gate_end(gate_seq_need, d - 1);
      gate_end(gate_seq_busy, d + 32);
      gate_seq_need = 0;
      gate_seq_busy = 0;
    end
  endfunction

  // Strobe registered at edge t0
  function automatic void gate_strobe(int t0);
    if (!gate_active) return;
    // A strobe before the posting edge cancels that load
    if (gate_init_need != 0 && t0 <= gate_load_edge + LOAD_POST_EDGES + 1) gate_end(gate_init_need, 0);
    gate_discard(t0, 1'b0);
    gate_load_edge = t0;
    load_window(t0);
    gate_load_busy = gate_busy((1 << GATE_WIPEOFF) | (1 << GATE_REPLICA), t0 + LOAD_POST_EDGES - 2, GATE_OPEN);
    gate_init_need = gate_need(1 << GATE_TRACK, t0 + LOAD_POST_EDGES + 1, t0 + LOAD_POST_EDGES + 1);
    void'(gate_busy(1 << GATE_TRACK, t0 + LOAD_POST_EDGES - 2, t0 + LOAD_POST_EDGES + 40));
    if (gate_seq_need == 0) begin
      gate_seq_need = gate_need(1 << GATE_SEQ, t0 + 1, GATE_OPEN);
      gate_seq_busy = gate_busy(1 << GATE_SEQ, t0 - 1, GATE_OPEN);
    end
  endfunction

  function automatic void gate_core_reset();
    if (!gate_active) return;
    // Words in the pipeline at the reset never reach dmd_*
    void'(gate_busy(GATE_ALL, core_reset_edge - 12, core_reset_edge + 2));
    gate_discard(core_reset_edge, 1'b1);
    gate_end(gate_init_need, core_reset_edge);
    gate_init_need = 0;
    // The reset's first edge may still find the sequencer loading
    load_stop(core_reset_edge);
    void'(load_span(1'b0, core_reset_edge + 1, core_reset_edge + 2));
  endfunction

  function automatic void gate_dfe_reset();
    if (!gate_active) return;
    gate_discard(dfe_reset_core_edge, 1'b1);
    load_stop(dfe_reset_core_edge);
  endfunction

  // Words carrying a drop count, and the first word after a dfe reset. Only the drops of a full
  // FIFO are a loss.
  function automatic void gate_continuity(int e, bit loss);
    if (!gate_active) return;
    void'(gate_busy(GATE_ALL, e - 8, e + 24));
    if (!loss) return;
    gate_discard(e, 1'b1);
    load_stop(e - DROPS_SLACK_EDGES);
  endfunction

  // A block starts with its word 0 in the splitter at edge e
  function automatic void gate_block(longint block, int e);
    longint b;
    int blocks;
    if (!gate_dwell_live) return;
    b = gate_dwell_first;
    blocks = gate_dwell_blocks;
    if (block == b) begin
      gate_capture_busy = gate_busy(1 << GATE_CAPTURE, e - 4, GATE_OPEN);
      gate_capture_need = gate_need(1 << GATE_CAPTURE, e + 16, GATE_OPEN);
    end
    if (block == b + 1) gate_search_busy = gate_busy(1 << GATE_SEARCH, e - 4, GATE_OPEN);
    if (block >= b + 1 && block <= b + blocks) gate_search_need = gate_need(1 << GATE_SEARCH, e + 8, e + GATE_SEARCH_LONG);
    if (block == b + blocks) begin
      gate_end(gate_capture_need, e - 16);
      gate_slip_busy = gate_busy(1 << GATE_REPLICA, e - 4, GATE_OPEN);
      gate_adjust_busy = gate_busy(1 << GATE_TRACK, e - 4, GATE_OPEN);
    end
    if (block == b + blocks + 1) begin
      gate_end(gate_capture_busy, e + 32);
      gate_end(gate_search_busy, e + 64);
      gate_end(gate_slip_busy, e + 2);
      gate_end(gate_adjust_busy, e + 64);
      gate_capture_busy = 0;
      gate_capture_need = 0;
      gate_search_busy = 0;
      gate_search_need = 0;
      gate_slip_busy = 0;
      gate_adjust_busy = 0;
      gate_dwell_live = 1'b0;
    end
  endfunction

  // Called for each word that reached dmd_*, after the model took it
  function automatic void gate_word(int e, int updates_before, int commits_before);
    longint number;
    int dump;
    if (!gate_active) return;
    gate_word_mark[e % GATE_SPAN] = 1'b1;
    number = model.word_count - 1;

    // A strobe can come after the word that takes an earlier strobe's load and before that word
    // reaches dmd_*. Such a load is matched to its own strobe edge, so that the later strobe's
    // pending load is kept for the word that takes it and its dwell is judged.
    if (model.event_load && gate_load_busy != 0 && model.load_post_edge - LOAD_POST_EDGES == gate_load_edge) begin
      gate_end(gate_load_busy, e + 2);
      void'(gate_need((1 << GATE_WIPEOFF) | (1 << GATE_REPLICA), gate_load_edge + LOAD_POST_EDGES + 1, e + 1));
      gate_load_busy = 0;
      gate_dwell_live = strobe_last_edge <= e + 1;
      gate_dwell_first = model.dwell_first;
      gate_dwell_blocks = model.dwell_blocks;
    end

    if (number % BLOCK_WORDS == 0) begin
      if (gate_capture_rest != 0) gate_end(gate_capture_rest, (e + 32 > gate_capture_rest_edge) ? e + 32 : gate_capture_rest_edge);
      gate_capture_rest = 0;
      gate_block(number / BLOCK_WORDS, e);
    end

    // Every block ends in a dump of the tracking correlators
    if (number % BLOCK_WORDS == BLOCK_WORDS - 1) begin
      dump = e + 3 + DUMP_AFTER_SPLITTER;
      void'(gate_busy((1 << GATE_REPLICA) | (1 << GATE_TRACK), dump - 4, dump + 16));
    end

    // A tracking update hands out words and posts a write-back
    if (model.updates_sent != updates_before) begin
      dump = model.update_dump_edge;
      void'(gate_need(1 << GATE_TRACK, dump + 1, dump + 1));
      void'(gate_busy((1 << GATE_TRACK) | (1 << GATE_EGRESS), dump - 2, dump + GATE_WORDS_DUE));
      gate_end(gate_wb_busy, dump + GATE_WORDS_DUE);
      gate_wb_busy = gate_busy((1 << GATE_WIPEOFF) | (1 << GATE_REPLICA), dump - 2, GATE_OPEN);
      gate_wb_dump = dump;
    end
    if (model.writebacks_committed != commits_before && gate_wb_busy != 0) begin
      gate_end(gate_wb_busy, e + 2);
      void'(gate_need((1 << GATE_WIPEOFF) | (1 << GATE_REPLICA), gate_wb_dump + GATE_POST_DUE, e + 1));
      gate_wb_busy = 0;
    end
  endfunction

  // Ring frames for node 0x42, from the first byte to the end of the response. A write to DROPS
  // or OVERRUNS clears a counter behind the ingress or the egress gate, and one to STATUS clears
  // continuity_lost behind the seq gate.
  function automatic void gate_ring_start(bit [7:0] opcode, bit [15:0] address, int length);
    gate_ring_active = 1'b1;
    gate_ring_region = -1;
    if (length == 12) begin
      if (opcode == OP_WRITE && address == REG_DROPS) gate_ring_region = GATE_INGRESS;
      if (opcode == OP_WRITE && address == REG_OVERRUNS) gate_ring_region = GATE_EGRESS;
      if (opcode == OP_WRITE && address == REG_STATUS) gate_ring_region = GATE_SEQ;
      if (address >= CAPTURE_BASE && address < CAPTURE_BASE + 16'h0800) gate_ring_region = GATE_CAPTURE;
      if (address >= PREDICT_BASE && address < PREDICT_BASE + 16'h0200) gate_ring_region = GATE_SEQ;
      if (address >= LAG_BASE && address < LAG_BASE + 16'h0100) gate_ring_region = GATE_SEARCH;
      if (address >= TRACK_BASE && address < TRACK_BASE + 16'h0080) gate_ring_region = GATE_TRACK;
    end
  endfunction

  function automatic void gate_ring_done();
    gate_ring_active = 1'b0;
    gate_ring_quiet_ns = $realtime + 10.0;
  endfunction

  // An access cut by a cfg reset may still run in the core, for up to the tracking memory's wait
  function automatic void gate_cfg_reset(bit released);
    gate_ring_active = 1'b0;
    gate_ring_quiet_ns = released ? $realtime + 500.0 : 1.0e12;
  endfunction

  function automatic void gate_summary();
    string text;
    if (!gate_active) begin
      note("clock gates: no probe, enables not checked");
      return;
    end
    text = "";
    for (int r = 0; r < GATE_REGIONS; r++) begin
      text = {text, $sformatf(" %s %0d/%0d", gate_names[r], gate_open_checks[r], gate_closed_checks[r])};
      for (int closed = 0; closed < 2; closed++) begin
        if (gate_misses[r][closed] > 3) begin
          fail($sformatf("%s gate %s %0d times in all", gate_names[r], closed ? "closed with work" : "open without work",
                         gate_misses[r][closed]));
        end
      end
    end
    note($sformatf("clock gate edges checked open/closed:%s", text));

    if (load_active) begin
      if (load_misses[0] > 3) fail($sformatf("load clock gate open without a load %0d times in all", load_misses[0]));
      if (load_misses[1] > 3) fail($sformatf("load clock gate closed while loading %0d times in all", load_misses[1]));
      note($sformatf("load clock gate edges checked open/closed: %0d/%0d", load_open_checks, load_closed_checks));
    end

    if (!memory_active) return;
    while (bsync_tb_gates::memory_misses.size() > 0) memory_miss(bsync_tb_gates::memory_misses.pop_front());
    text = "";
    for (int m = 0; m < MEMORY_GATES; m++) begin
      text = {text, $sformatf(" %s %0d/%0d", bsync_tb_gates::memory_names[m], bsync_tb_gates::memory_open_checks[m],
                              bsync_tb_gates::memory_closed_checks[m])};
      if (memory_misses[m][0] > 3) fail($sformatf("%s memory clock gate open without an access %0d times in all",
                                                  bsync_tb_gates::memory_names[m], memory_misses[m][0]));
      if (memory_misses[m][1] > 3) fail($sformatf("%s memory clock gate closed with an access %0d times in all",
                                                  bsync_tb_gates::memory_names[m], memory_misses[m][1]));
      if (memory_misses[m][2] > 3) fail($sformatf("%s memory enable unknown %0d times in all",
                                                  bsync_tb_gates::memory_names[m], memory_misses[m][2]));
    end
    note($sformatf("memory clock edges checked with/without an access:%s", text));
  endfunction
