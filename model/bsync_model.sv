// Landerneau-BSYNC bit-exact reference model
package bsync_model;

  // Sizes and fixed timing
  localparam int LAGS = 48;
  localparam int HALF_LAGS = LAGS / 2;
  localparam int CARRIERS = 4;
  localparam int BLOCK_WORDS = 1024;
  localparam int WRITEBACK_INDEX = 64;
  localparam int LOAD_POST_EDGES = 12;
  localparam int HO_LATENCY_CYCLES = 13;
  localparam int SPLITTER_TO_DMD = 6;
  localparam int DUMP_AFTER_SPLITTER = 5;
  localparam int FILTER_POST_EDGES = 200;
  localparam int WORDS_DUE_EDGES = 420;
  localparam int DROPS_SLACK_EDGES = 16;

  // Register ring
  localparam bit [7:0] NODE_ID = 8'h42;
  localparam bit [7:0] MASTER_ID = 8'h00;
  localparam bit [7:0] OP_READ = 8'h01;
  localparam bit [7:0] OP_WRITE = 8'h02;
  localparam bit [7:0] OP_READ_RESPONSE = 8'h81;
  localparam bit [7:0] OP_WRITE_RESPONSE = 8'h82;
  localparam bit [7:0] OP_NOT_READY = 8'hFE;
  localparam bit [7:0] OP_ERROR = 8'hFF;

  // Register addresses
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0001;
  localparam bit [15:0] REG_STATUS = 16'h0002;
  localparam bit [15:0] REG_DROPS = 16'h0003;
  localparam bit [15:0] REG_OVERRUNS = 16'h0004;
  localparam bit [15:0] REG_HO_LATENCY = 16'h0005;
  localparam bit [15:0] REG_SEARCH_CYCLES = 16'h0006;
  localparam bit [15:0] REG_PEAK = 16'h0008;
  localparam bit [15:0] REG_TAPS = 16'h0010;
  localparam bit [15:0] REG_OUTS = 16'h0011;
  localparam bit [15:0] REG_START = 16'h0012;
  localparam bit [15:0] REG_LENGTH = 16'h0013;
  localparam bit [15:0] REG_SCALE = 16'h0014;
  localparam bit [15:0] CAPTURE_BASE = 16'h1000;
  localparam bit [15:0] PREDICT_BASE = 16'h2000;
  localparam bit [15:0] LAG_BASE = 16'h3000;
  localparam bit [15:0] TRACK_BASE = 16'h4000;

  localparam bit [63:0] ID_VALUE = 64'h4253_594E_4300_0303;

  typedef enum int {
    STATE_IDLE = 0,
    STATE_LOAD = 1,
    STATE_WAIT = 2,
    STATE_DWELL = 3,
    STATE_SETTLE = 4,
    STATE_TRACK = 5
  } seq_state_e;

  typedef bit code_array_t[];

  // What a ring response must carry
  localparam int READ_CHOICES = 64;

  typedef struct {
    bit [7:0] opcode;
    int choices;                  // 0: data not checked, -1 or above READ_CHOICES: undecided
    bit [63:0] data[READ_CHOICES];
    bit [63:0] mask;
  } ring_expect_t;

  // Arithmetic
  function automatic longint sext(bit [63:0] value, int width);
    bit [63:0] shifted;
    shifted = value << (64 - width);
    return $signed(shifted) >>> (64 - width);
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sat8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic longint wrap_delay(longint delay, longint length);
    if (delay < 0) return delay + length;
    if (delay >= length) return delay - length;
    return delay;
  endfunction

  function automatic int sine_entry(int k);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0;
    return int'(511.0 * $sin(angle));
  endfunction

  // Pilot code from the generator registers
  function automatic code_array_t make_code(bit [63:0] taps, bit [63:0] outs, bit [63:0] starts, int length);
    code_array_t code;
    bit [13:0] sr1;
    bit [13:0] sr2;
    bit feedback;
    code = new[length];
    sr1 = starts[13:0];
    sr2 = starts[29:16];
    for (int i = 0; i < length; i++) begin
      code[i] = (^(sr1 & outs[13:0])) ^ (^(sr2 & outs[29:16]));
      if (taps[32]) begin
        feedback = (^(sr1 & taps[13:0])) ^ (^(sr2 & taps[29:16]));
        sr2 = {sr2[12:0], sr1[13]};
        sr1 = {sr1[12:0], feedback};
      end else begin
        sr1 = {sr1[12:0], ^(sr1 & taps[13:0])};
        sr2 = {sr2[12:0], ^(sr2 & taps[29:16])};
      end
    end
    return code;
  endfunction

  // Handover arithmetic
  typedef struct {
    longint delay;
    bit [31:0] doppler;
    longint delay_int[CARRIERS];
    bit [31:0] doppler_c[CARRIERS];
    bit [23:0] rate_c[CARRIERS];
  } handover_t;

  function automatic handover_t handover_values(bit [127:0] entry, bit [18:0] offset,
                                                bit [15:0] scale[CARRIERS], int length[CARRIERS]);
    handover_t result;
    longint delay0;
    longint delay_rate;
    longint doppler0;
    longint doppler_rate;
    longint doppler;
    longint product;
    delay0 = {36'b0, entry[27:0]};
    delay_rate = sext(entry[51:28], 24);
    doppler0 = sext(entry[83:52], 32);
    doppler_rate = sext(entry[107:84], 24);
    result.delay = delay0 + ((delay_rate * longint'(offset)) >>> 24);
    doppler = doppler0 + ((doppler_rate * longint'(offset)) >>> 24);
    result.doppler = doppler[31:0];
    for (int c = 0; c < CARRIERS; c++) begin
      result.delay_int[c] = wrap_delay(result.delay >>> 8, length[c]);
      product = (sext(result.doppler, 32) * longint'(scale[c])) >>> 15;
      result.doppler_c[c] = product[31:0];
      product = (doppler_rate * longint'(scale[c])) >>> 15;
      result.rate_c[c] = product[23:0];
    end
    return result;
  endfunction

  // Correction word
  function automatic bit [95:0] correction_word(bit [31:0] doppler, bit [23:0] rate, bit [19:0] delay,
                                                bit [7:0] fraction, bit [2:0] beam, bit [8:0] sequence_number);
    return {doppler, rate, delay, fraction, beam, sequence_number};
  endfunction

  // DROPS and OVERRUNS. Neither an event nor the edge of a ring clear is known exactly at the
  // ports, only an edge window for each, so after a clear every cut between the events that the
  // windows allow stays possible until a read shows which one it was.
  localparam int COUNT_KEEP_EDGES = 2048;

  typedef struct {
    int field;
    int amount;
    int first;
    int last;
  } count_event_t;

  class status_counter;
    bit [15:0] base[CARRIERS];
    count_event_t events[$];
    bit clear_open;
    int clear_first;
    int clear_last;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (base[f]) base[f] = '0;
      events.delete();
      clear_open = 1'b0;
    endfunction

    static function bit [15:0] saturate(bit [15:0] value, int amount);
      return (int'(value) + amount > 16'hFFFF) ? 16'hFFFF : value + 16'(amount);
    endfunction

    // Events come in their order. Once no clear can meet an event, it joins the base.
    function void add(int field, int amount, int first, int last);
      events.push_back('{field: field, amount: amount, first: first, last: last});
      while (!clear_open && events[0].last < first - COUNT_KEEP_EDGES) begin
        base[events[0].field] = saturate(base[events[0].field], events[0].amount);
        void'(events.pop_front());
      end
    endfunction

    // A clear taken at one edge from first to last. An event at that edge counts after it.
    function void clear(int first, int last);
      count_event_t kept[$];
      foreach (events[i]) if (events[i].last >= first) kept.push_back(events[i]);
      events = kept;
      foreach (base[f]) base[f] = '0;
      clear_open = 1'b1;
      clear_first = first;
      clear_last = last;
    endfunction

    // Cuts: events before the cut are cleared, or not yet seen by a read
    function int clear_cut_last();
      int cut;
      if (!clear_open) return 0;
      cut = 0;
      while (cut < events.size() && events[cut].first < clear_last) cut++;
      return cut;
    endfunction

    function void read_cuts(int first, int last, output int low, output int high);
      low = events.size();
      while (low > 0 && events[low - 1].last >= first) low--;
      high = 0;
      while (high < events.size() && events[high].first < last) high++;
    endfunction

    function bit [63:0] value(int cut, int read_cut);
      bit [15:0] fields[CARRIERS];
      foreach (fields[f]) fields[f] = clear_open ? 16'h0000 : base[f];
      for (int i = cut; i < read_cut; i++) begin
        fields[events[i].field] = saturate(fields[events[i].field], events[i].amount);
      end
      return {fields[3], fields[2], fields[1], fields[0]};
    endfunction

    // Every value that a read taken at one edge from first to last may return
    function void expect_values(int first, int last, output bit [63:0] values[$]);
      int low;
      int high;
      bit [63:0] candidate;
      bit known;
      values.delete();
      read_cuts(first, last, low, high);
      for (int cut = 0; cut <= clear_cut_last(); cut++) begin
        for (int read_cut = (low > cut) ? low : cut; read_cut <= high; read_cut++) begin
          candidate = value(cut, read_cut);
          known = 1'b0;
          foreach (values[i]) known |= values[i] == candidate;
          if (!known) values.push_back(candidate);
        end
      end
    endfunction

    // A read showed the value: keep the clear's cut that gives it, where only one does
    function void settle(bit [63:0] seen, int first, int last);
      int low;
      int high;
      int found;
      if (!clear_open) return;
      read_cuts(first, last, low, high);
      found = -1;
      for (int cut = 0; cut <= clear_cut_last(); cut++) begin
        for (int read_cut = (low > cut) ? low : cut; read_cut <= high; read_cut++) begin
          if (value(cut, read_cut) == seen) begin
            if (found >= 0 && found != cut) return;
            found = cut;
          end
        end
      end
      if (found < 0) return;
      repeat (found) void'(events.pop_front());
      clear_open = 1'b0;
    endfunction

    // The value with every event so far counted and the earliest cut
    function bit [63:0] latest();
      return value(0, events.size());
    endfunction
  endclass

  // continuity_lost. A loss and a ring clear are known at the ports only within an edge window
  // each, so the bit keeps every order of them that the windows allow, as the counters do. A loss
  // at the edge of a clear counts after it. A clear that a cfg reset met may not have acted at all.
  typedef struct {
    bit loss;
    bit optional;
    int first;
    int last;
  } flag_event_t;

  class status_flag;
    // Values that the events folded so far may have left
    bit base_one;
    bit base_zero;
    flag_event_t events[$];

    function new();
      reset();
    endfunction

    function void reset();
      base_one = 1'b0;
      base_zero = 1'b1;
      events.delete();
    endfunction

    // A loss whose window meets that of the loss just before it is joined to it. That only allows
    // more orders, and it keeps a burst of dropped words a single event.
    function void add(bit loss, int first, int last, bit optional = 1'b0);
      int latest;
      latest = events.size() - 1;
      if (loss && latest >= 0 && events[latest].loss && first <= events[latest].last + 1) begin
        if (first < events[latest].first) events[latest].first = first;
        if (last > events[latest].last) events[latest].last = last;
      end else begin
        events.push_back('{loss: loss, optional: optional, first: first, last: last});
      end
      if (events.size() > 16) fold(first - COUNT_KEEP_EDGES);
    endfunction

    // Events that all end before every other one starts are replaced by the values they leave
    function void fold(int horizon);
      flag_event_t older[$];
      flag_event_t kept[$];
      bit [1:0] values;
      int limit;
      bit moved;
      limit = horizon;
      do begin
        moved = 1'b0;
        foreach (events[i]) begin
          if (events[i].last >= limit && events[i].first < limit) begin
            limit = events[i].first;
            moved = 1'b1;
          end
        end
      end while (moved);
      foreach (events[i]) begin
        if (events[i].last < limit) older.push_back(events[i]);
        else kept.push_back(events[i]);
      end
      if (older.size() == 0) return;
      events = older;
      values = values_at(limit);
      base_one = values[1];
      base_zero = values[0];
      events = kept;
    endfunction

    // Values that a read taken at edge r may show ([1] for 1, [0] for 0). Events before r count.
    // For a 1, losses go as late and clears as early as their windows let them; for a 0 the
    // other way round.
    function bit [1:0] values_at(int r);
      bit any_loss;
      bit forced_clear_seen;
      bit forced_loss_seen;
      bit any_clear;
      int loss_latest;
      int forced_clear;
      int forced_loss;
      int clear_latest;
      bit [1:0] values;
      any_loss = 1'b0;
      forced_clear_seen = 1'b0;
      forced_loss_seen = 1'b0;
      any_clear = 1'b0;
      foreach (events[i]) begin
        if (events[i].loss) begin
          if (events[i].first < r) begin
            if (!any_loss || ((events[i].last < r) ? events[i].last : r - 1) > loss_latest) begin
              loss_latest = (events[i].last < r) ? events[i].last : r - 1;
            end
            any_loss = 1'b1;
          end
          if (events[i].last < r) begin
            if (!forced_loss_seen || events[i].first > forced_loss) forced_loss = events[i].first;
            forced_loss_seen = 1'b1;
          end
        end else begin
          if (events[i].last < r && !events[i].optional) begin
            if (!forced_clear_seen || events[i].first > forced_clear) forced_clear = events[i].first;
            forced_clear_seen = 1'b1;
          end
          if (events[i].first < r) begin
            if (!any_clear || ((events[i].last < r) ? events[i].last : r - 1) > clear_latest) begin
              clear_latest = (events[i].last < r) ? events[i].last : r - 1;
            end
            any_clear = 1'b1;
          end
        end
      end
      values[1] = (any_loss && (!forced_clear_seen || loss_latest >= forced_clear)) || (base_one && !forced_clear_seen);
      values[0] = forced_loss_seen ? (any_clear && forced_loss < clear_latest) : (base_zero || any_clear);
      return values;
    endfunction

    // A read taken at one edge from first on showed the bit. Where every event ended before
    // that, the bit is known from there.
    function void settle(bit seen, int first);
      foreach (events[i]) if (events[i].last >= first) return;
      events.delete();
      base_one = seen;
      base_zero = !seen;
    endfunction
  endclass

  // Core model, one word at a time
  class core_model;

    int sine[256];

    // Registers
    bit [3:0] dwell;
    bit [63:0] taps[CARRIERS];
    bit [63:0] outs[CARRIERS];
    bit [63:0] starts[CARRIERS];
    bit [19:0] length[CARRIERS];
    bit [15:0] scale[CARRIERS];
    status_counter drops;
    status_counter overruns;
    bit [7:0] ho_latency;
    bit [63:0] peak[CARRIERS];
    bit [63:0] peak_value[CARRIERS];
    // continuity_lost as the words and writes arrive, and with the edge windows of each. Losses
    // counts them from power-up, through core resets.
    bit continuity_lost;
    status_flag continuity;
    int losses = 0;
    // STATUS beam from each accepted strobe on
    bit [2:0] beam_base;
    int beam_edge[$];
    bit [2:0] beam_value[$];

    // Memories
    bit [127:0] predict[256];
    bit [63:0] predict_stage;
    bit [127:0] capture[CARRIERS][256];
    bit [127:0] capture_before[CARRIERS][256];
    bit [63:0] capture_stage[CARRIERS];
    bit [63:0] lag[CARRIERS][64];
    bit [63:0] lag_before[CARRIERS][64];
    bit [63:0] track[128];

    // Tracking memory words of an update that a discard may have cut short
    bit [63:0] track_before[128];
    bit track_before_known[128];
    bit track_torn[128];

    // Words written since the start; the others hold whatever the macro powered up with
    bit predict_known[256];
    bit capture_known[CARRIERS][256];
    bit lag_known[CARRIERS][64];
    bit lag_before_known[CARRIERS][64];
    bit capture_before_known[CARRIERS][256];
    bit track_known[128];

    // Which memory contents are open to two answers
    bit lag_unknown;
    bit lag_updating;
    longint lag_update_block;
    longint capture_block;
    bit peak_unknown;

    // NCO contexts
    bit [31:0] theta[CARRIERS];
    bit [55:0] doppler_fraction[CARRIERS];
    bit [23:0] rate[CARRIERS];

    // Replicas
    code_array_t code[CARRIERS];
    bit replica_running[CARRIERS];
    longint position[CARRIERS];
    int slip_left[CARRIERS];

    // Sequencer
    bit active;
    bit load_pending;
    int load_post_edge;
    handover_t load_values;
    bit [2:0] load_beam;
    bit load_happened;
    longint load_word;
    longint dwell_first;
    int dwell_blocks;
    bit search_slip_pending;
    longint search_slip_block;
    int search_delta[CARRIERS];
    bit tracking;
    longint settle_block;

    // Strobes not yet applied, in edge order
    int strobe_edge[$];
    bit [2:0] strobe_beam[$];
    bit [23:0] strobe_time[$];

    // Dfe resets whose loss is not yet applied, with the window of edge tD
    int reset_loss_first[$];
    int reset_loss_last[$];

    // Latest core reset, from its first edge to the second edge after its release
    int core_reset_first = 1;
    int core_reset_last = 0;

    // A ring write that may or may not land before a handover reads the same entry
    bit alternative_set;
    int alternative_index;
    bit [127:0] alternative_entry;
    bit alternative_armed;
    bit alternative_open;
    handover_t alternative_values;
    bit [31:0] alternative_theta[CARRIERS];
    bit [55:0] alternative_fraction[CARRIERS];
    bit [23:0] alternative_rate[CARRIERS];
    int alternatives_taken;

    // Write-back posted by the filter
    bit writeback_pending;
    int writebacks_committed;
    longint writeback_block;
    bit [31:0] writeback_theta[CARRIERS];
    bit [31:0] writeback_doppler[CARRIERS];
    bit [23:0] writeback_rate[CARRIERS];
    int writeback_slip[CARRIERS];

    // Word count and block sums
    longint word_count;
    longint early_i[CARRIERS];
    longint early_q[CARRIERS];
    longint prompt_i[CARRIERS];
    longint prompt_q[CARRIERS];
    longint late_i[CARRIERS];
    longint late_q[CARRIERS];
    int block_i[CARRIERS][BLOCK_WORDS];
    int block_q[CARRIERS][BLOCK_WORDS];
    longint block_position[CARRIERS][BLOCK_WORDS];
    bit [127:0] pack_word[CARRIERS];

    // Correction queue
    bit port_valid;
    bit pending_valid[CARRIERS];
    bit [95:0] pending_word[CARRIERS];
    int update_dump_edge;
    int updates_sent;

    // Set when a word takes a load, for the testbench
    bit event_load;

    function new();
      for (int k = 0; k < 256; k++) sine[k] = sine_entry(k);
      drops = new();
      overruns = new();
      continuity = new();
      foreach (predict[e]) predict[e] = '0;
      foreach (capture[c, a]) begin
        capture[c][a] = '0;
        capture_before[c][a] = '0;
      end
      foreach (lag[c, k]) begin
        lag[c][k] = '0;
        lag_before[c][k] = '0;
      end
      foreach (track[i]) begin
        track[i] = '0;
        track_before[i] = '0;
        track_before_known[i] = 1'b0;
        track_torn[i] = 1'b0;
      end
      foreach (predict_known[e]) predict_known[e] = 1'b0;
      foreach (capture_known[c, a]) capture_known[c][a] = 1'b0;
      foreach (lag_known[c, k]) begin
        lag_known[c][k] = 1'b0;
        lag_before_known[c][k] = 1'b0;
      end
      foreach (capture_before_known[c, a]) capture_before_known[c][a] = 1'b0;
      foreach (track_known[i]) track_known[i] = 1'b0;
      predict_stage = '0;
      foreach (capture_stage[c]) capture_stage[c] = '0;
      lag_unknown = 1'b0;
      reset();
    endfunction

    // Core reset: registers and state, memories keep their contents
    function void reset();
      dwell = 4'd2;
      for (int c = 0; c < CARRIERS; c++) begin
        taps[c] = '0;
        outs[c] = '0;
        starts[c] = '0;
        length[c] = 20'd1023;
        scale[c] = 16'h8000;
        peak[c] = '0;
        theta[c] = '0;
        doppler_fraction[c] = '0;
        rate[c] = '0;
        replica_running[c] = 1'b0;
        position[c] = 0;
        slip_left[c] = 0;
        pending_valid[c] = 1'b0;
        pending_word[c] = '0;
        search_delta[c] = 0;
      end
      drops.reset();
      overruns.reset();
      ho_latency = '0;
      continuity_lost = 1'b0;
      continuity.reset();
      beam_base = '0;
      beam_edge.delete();
      beam_value.delete();
      active = 1'b0;
      load_pending = 1'b0;
      load_happened = 1'b0;
      alternative_set = 1'b0;
      alternative_armed = 1'b0;
      alternative_open = 1'b0;
      alternatives_taken = 0;
      search_slip_pending = 1'b0;
      tracking = 1'b0;
      writeback_pending = 1'b0;
      writebacks_committed = 0;
      strobe_edge.delete();
      strobe_beam.delete();
      strobe_time.delete();
      reset_loss_first.delete();
      reset_loss_last.delete();
      word_count = 0;
      port_valid = 1'b0;
      lag_updating = 1'b0;
      peak_unknown = 1'b0;
      capture_block = -1;
      event_load = 1'b0;
      updates_sent = 0;
      clear_sums();
    endfunction

    function void clear_sums();
      for (int c = 0; c < CARRIERS; c++) begin
        early_i[c] = 0;
        early_q[c] = 0;
        prompt_i[c] = 0;
        prompt_q[c] = 0;
        late_i[c] = 0;
        late_q[c] = 0;
      end
    endfunction

    function code_array_t code_for(int carrier);
      return make_code(taps[carrier], outs[carrier], starts[carrier], length[carrier]);
    endfunction

    // Replica chip at a position, 0 before the code starts
    function bit chip(int carrier, longint place);
      if (place < 0) return 1'b0;
      return code[carrier][place % code[carrier].size()];
    endfunction

    // Rotation and rounding
    function void rotate(int xi, int xq, bit [31:0] phase, output int yi, output int yq);
      int k;
      int sin_value;
      int cos_value;
      k = phase[29:22];
      case (phase[31:30])
        2'd0: begin
          sin_value = sine[k];
          cos_value = sine[255 - k];
        end
        2'd1: begin
          sin_value = sine[255 - k];
          cos_value = -sine[k];
        end
        2'd2: begin
          sin_value = -sine[k];
          cos_value = -sine[255 - k];
        end
        default: begin
          sin_value = -sine[255 - k];
          cos_value = sine[k];
        end
      endcase
      yi = xi * cos_value + xq * sin_value;
      yq = xq * cos_value - xi * sin_value;
    endfunction

    function void corrected(bit [63:0] data, int carrier, bit [31:0] phase,
                            output int dmd_i, output int dmd_q, output int x8_i, output int x8_q);
      int xi;
      int xq;
      int yi;
      int yq;
      xi = sext(data[16 * carrier +: 8], 8);
      xq = sext(data[16 * carrier + 8 +: 8], 8);
      rotate(xi, xq, phase, yi, yq);
      dmd_i = (yi + 128) >>> 8;
      dmd_q = (yq + 128) >>> 8;
      x8_i = sat8((yi + 512) >>> 10);
      x8_q = sat8((yq + 512) >>> 10);
    endfunction

    // Handover requests. A strobe registers its beam at edge t0 and clears continuity_lost at t0
    // or the edge after.
    function void strobe(int at_edge, bit [2:0] beam, bit [23:0] time_value);
      strobe_edge.push_back(at_edge);
      strobe_beam.push_back(beam);
      strobe_time.push_back(time_value);
      continuity.add(1'b0, at_edge, at_edge + 1);
      while (beam_edge.size() > 0 && beam_edge[0] < at_edge - COUNT_KEEP_EDGES) begin
        beam_base = beam_value.pop_front();
        void'(beam_edge.pop_front());
      end
      beam_edge.push_back(at_edge);
      beam_value.push_back(beam);
    endfunction

    function bit [2:0] beam_at(int at_edge);
      bit [2:0] beam;
      beam = beam_base;
      foreach (beam_edge[i]) if (beam_edge[i] < at_edge) beam = beam_value[i];
      return beam;
    endfunction

    // Strobes and dfe reset losses before before_edge, in edge order. A loss wins over a strobe at
    // its edge, so that strobe is applied first and then discarded.
    function void apply_strobes(int before_edge);
      bit strobe_due;
      bit loss_due;
      forever begin
        strobe_due = strobe_edge.size() > 0 && strobe_edge[0] < before_edge;
        loss_due = reset_loss_last.size() > 0 && reset_loss_last[0] < before_edge;
        if (strobe_due && (!loss_due || strobe_edge[0] <= reset_loss_last[0])) begin
          start_handover(strobe_edge[0], strobe_beam[0], strobe_time[0]);
          void'(strobe_edge.pop_front());
          void'(strobe_beam.pop_front());
          void'(strobe_time.pop_front());
        end else if (loss_due) begin
          tear_update(reset_loss_first[0]);
          drop_to_idle();
          void'(reset_loss_first.pop_front());
          void'(reset_loss_last.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    function void discard_work();
      writeback_pending = 1'b0;
      search_slip_pending = 1'b0;
      load_pending = 1'b0;
      tracking = 1'b0;
      if (lag_updating) begin
        lag_unknown = 1'b1;
        peak_unknown = 1'b1;
      end
    endfunction

    function void start_handover(int at_edge, bit [2:0] beam, bit [23:0] time_value);
      bit [15:0] scale_now[CARRIERS];
      int length_now[CARRIERS];
      tear_update(at_edge);
      discard_work();
      for (int c = 0; c < CARRIERS; c++) begin
        scale_now[c] = scale[c];
        length_now[c] = length[c];
      end
      load_values = handover_values(predict[{beam, time_value[23:19]}], time_value[18:0], scale_now, length_now);
      alternative_armed = alternative_set && alternative_index == int'({beam, time_value[23:19]});
      if (alternative_armed) begin
        alternative_values = handover_values(alternative_entry, time_value[18:0], scale_now, length_now);
      end
      load_beam = beam;
      load_pending = 1'b1;
      load_post_edge = at_edge + LOAD_POST_EDGES;
      load_happened = 1'b0;
      active = 1'b1;
      continuity_lost = 1'b0;
      ho_latency = HO_LATENCY_CYCLES;
    endfunction

    function void drop_to_idle();
      discard_work();
      active = 1'b0;
      continuity_lost = 1'b1;
      for (int c = 0; c < CARRIERS; c++) pending_valid[c] = 1'b0;
    endfunction

    // Lost continuity from dropped words, which sets continuity_lost at one edge from first to last
    function void lose_continuity(int first, int last);
      drop_to_idle();
      continuity.add(1'b1, first, last);
      losses++;
    endfunction

    // A dfe reset is a loss at edge tD, the first or second edge after rst_dfe_n falls. Its window
    // goes to continuity_lost at once, as a strobe's does, and the rest waits for that edge. An
    // edge tD inside a core reset is no loss.
    function void dfe_reset(int first, int last);
      if (first >= core_reset_first && last <= core_reset_last) return;
      continuity.add(1'b1, first, last);
      losses++;
      reset_loss_first.push_back(first);
      reset_loss_last.push_back(last);
    endfunction

    // A discard that meets a filter update stops it between two memory writes, so every word
    // that the update writes holds its value from before or after the update.
    function void tear_update(int at_edge);
      if (updates_sent == 0 || at_edge < update_dump_edge - 16 || at_edge >= update_dump_edge + FILTER_POST_EDGES) return;
      for (int i = 8; i <= 27; i++) begin
        if (i <= 17 || i >= 24) track_torn[i] = 1'b1;
      end
    endfunction

    // Words dropped at a full FIFO, counted with the next word that the core takes, which
    // enters the splitter at edge at_edge
    function void count_drops(int count, int at_edge);
      drops.add(0, (count > 15) ? 15 : count, at_edge - DROPS_SLACK_EDGES, at_edge + DROPS_SLACK_EDGES);
      lose_continuity(at_edge - DROPS_SLACK_EDGES, at_edge + DROPS_SLACK_EDGES);
    endfunction

    // Words dropped while a core reset flushed the write side, counted with the first word after
    // the reset. The word count starts again with the reset, so they are no loss.
    function void count_reset_drops(int count, int at_edge);
      drops.add(0, (count > 15) ? 15 : count, at_edge - DROPS_SLACK_EDGES, at_edge + DROPS_SLACK_EDGES);
    endfunction

    // The last edge is not known until the release, so it stays open until then
    function void core_reset_edges(int first, int last = 32'h7FFF_FFFF);
      core_reset_first = first;
      core_reset_last = last;
    endfunction

    function void restart_count();
      word_count = 0;
      clear_sums();
    endfunction

    function void do_load();
      longint latest;
      load_pending = 1'b0;
      load_happened = 1'b1;
      load_word = word_count;
      latest = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        theta[c] = '0;
        doppler_fraction[c] = {load_values.doppler_c[c], 24'b0};
        rate[c] = load_values.rate_c[c];
        code[c] = code_for(c);
        position[c] = -load_values.delay_int[c];
        replica_running[c] = 1'b1;
        slip_left[c] = 0;
        track[8 + 2 * c] = {8'b0, load_values.rate_c[c], load_values.doppler_c[c]};
        track[9 + 2 * c] = {12'b0, load_values.delay_int[c][19:0], 16'b0, load_values.delay[7:0], 8'b0};
        track_known[8 + 2 * c] = 1'b1;
        track_known[9 + 2 * c] = 1'b1;
        if (load_values.delay_int[c] > latest) latest = load_values.delay_int[c];
      end
      track[16] = '0;
      track[17] = {52'b0, load_beam, 9'b0};
      track_known[16] = 1'b1;
      track_known[17] = 1'b1;
      for (int i = 8; i <= 17; i++) track_torn[i] = 1'b0;
      alternative_open = alternative_armed;
      if (alternative_armed) begin
        for (int c = 0; c < CARRIERS; c++) begin
          alternative_theta[c] = '0;
          alternative_fraction[c] = {alternative_values.doppler_c[c], 24'b0};
          alternative_rate[c] = alternative_values.rate_c[c];
        end
      end
      dwell_first = (load_word + latest + HALF_LAGS + BLOCK_WORDS - 1) / BLOCK_WORDS;
      dwell_blocks = (dwell == 0) ? 1 : dwell;
      settle_block = dwell_first + dwell_blocks + 1;
      event_load = 1'b1;
    endfunction

    // Expected outputs of one word, without changing the model
    function void peek_word(int at_edge, bit [63:0] data, output int dmd_i[CARRIERS], output int dmd_q[CARRIERS]);
      int x8_i;
      int x8_q;
      bit load_now;
      apply_strobes(at_edge);
      load_now = load_pending && at_edge >= load_post_edge;
      for (int c = 0; c < CARRIERS; c++) begin
        corrected(data, c, load_now ? 32'b0 : theta[c], dmd_i[c], dmd_q[c], x8_i, x8_q);
      end
    endfunction

    // The same with the contexts of the other entry
    function void peek_alternative(bit [63:0] data, output int dmd_i[CARRIERS], output int dmd_q[CARRIERS]);
      int x8_i;
      int x8_q;
      for (int c = 0; c < CARRIERS; c++) begin
        corrected(data, c, alternative_theta[c], dmd_i[c], dmd_q[c], x8_i, x8_q);
      end
    endfunction

    // The port showed that the handover read the other entry
    function void choose_alternative();
      alternative_open = 1'b0;
      alternatives_taken++;
      load_values = alternative_values;
      for (int c = 0; c < CARRIERS; c++) begin
        theta[c] = alternative_theta[c];
        doppler_fraction[c] = alternative_fraction[c];
        rate[c] = alternative_rate[c];
        track[8 + 2 * c] = {8'b0, alternative_values.rate_c[c], alternative_values.doppler_c[c]};
      end
    endfunction

    // One word, read by the splitter at edge at_edge
    function void take_word(int at_edge, bit [63:0] data, output int dmd_i[CARRIERS], output int dmd_q[CARRIERS]);
      int x8_i;
      int x8_q;
      int index;
      longint block;
      bit commit_writeback;
      bit capture_on;
      bit early;
      bit prompt;
      bit late;
      int advance;
      bit [55:0] step;

      apply_strobes(at_edge);
      index = word_count % BLOCK_WORDS;
      block = word_count / BLOCK_WORDS;

      if (load_pending && at_edge >= load_post_edge) do_load();

      if (lag_updating && block > lag_update_block) lag_updating = 1'b0;

      // Search slips and the delay adjustment at the first word of block s
      if (search_slip_pending && index == 0 && block == search_slip_block) begin
        search_slip_pending = 1'b0;
        for (int c = 0; c < CARRIERS; c++) begin
          slip_left[c] = search_delta[c];
          track[9 + 2 * c][51:32] = wrap_delay(longint'(track[9 + 2 * c][51:32]) + search_delta[c], length[c]);
        end
      end

      commit_writeback = writeback_pending && block == writeback_block && index >= WRITEBACK_INDEX;
      if (commit_writeback) begin
        writeback_pending = 1'b0;
        writebacks_committed++;
        for (int c = 0; c < CARRIERS; c++) slip_left[c] = writeback_slip[c];
      end

      capture_on = active && load_happened && block >= dwell_first && block < dwell_first + dwell_blocks;
      if (capture_on && index == 0) begin
        capture_block = block;
        for (int c = 0; c < CARRIERS; c++) begin
          for (int a = 0; a < 128; a++) begin
            capture_before[c][{block[0], a[6:0]}] = capture[c][{block[0], a[6:0]}];
            capture_before_known[c][{block[0], a[6:0]}] = capture_known[c][{block[0], a[6:0]}];
          end
        end
      end

      for (int c = 0; c < CARRIERS; c++) begin
        corrected(data, c, theta[c], dmd_i[c], dmd_q[c], x8_i, x8_q);

        // NCO update, merged with a committed write-back
        step = {{32{rate[c][23]}}, rate[c]};
        if (commit_writeback) begin
          theta[c] = theta[c] + doppler_fraction[c][55:24] + writeback_theta[c];
          doppler_fraction[c] = doppler_fraction[c] + step + {writeback_doppler[c], 24'b0};
          rate[c] = rate[c] + writeback_rate[c];
        end else begin
          theta[c] = theta[c] + doppler_fraction[c][55:24];
          doppler_fraction[c] = doppler_fraction[c] + step;
        end

        if (alternative_open) begin
          alternative_theta[c] = alternative_theta[c] + alternative_fraction[c][55:24];
          alternative_fraction[c] = alternative_fraction[c] + {{32{alternative_rate[c][23]}}, alternative_rate[c]};
        end

        // Replica chips and tracking sums
        if (replica_running[c]) begin
          early = chip(c, position[c] + 1);
          prompt = chip(c, position[c]);
          late = chip(c, position[c] - 1);
        end else begin
          early = 1'b0;
          prompt = 1'b0;
          late = 1'b0;
        end
        early_i[c] += early ? -x8_i : x8_i;
        early_q[c] += early ? -x8_q : x8_q;
        prompt_i[c] += prompt ? -x8_i : x8_i;
        prompt_q[c] += prompt ? -x8_q : x8_q;
        late_i[c] += late ? -x8_i : x8_i;
        late_q[c] += late ? -x8_q : x8_q;

        // Capture of dwell blocks
        block_i[c][index] = x8_i;
        block_q[c][index] = x8_q;
        block_position[c][index] = position[c];
        if (capture_on) begin
          pack_word[c][16 * (index % 8) +: 16] = {x8_q[7:0], x8_i[7:0]};
          if (index % 8 == 7) begin
            capture[c][{block[0], index[9:3]}] = pack_word[c];
            capture_known[c][{block[0], index[9:3]}] = 1'b1;
          end
        end

        // Replica advance
        if (replica_running[c]) begin
          advance = 1;
          if (slip_left[c] > 0) begin
            advance = 0;
            slip_left[c]--;
          end else if (slip_left[c] < 0) begin
            advance = 2;
            slip_left[c]++;
          end
          position[c] += advance;
        end
      end

      word_count++;
      if (index == BLOCK_WORDS - 1) end_block(block, at_edge + 3 + DUMP_AFTER_SPLITTER, capture_on);
    endfunction

    // Block end: search of a dwell block, filter update while tracking
    function void end_block(longint block, int dump_edge, bit captured);
      apply_strobes(dump_edge);
      if (captured && active) begin
        search_block(block);
        if (block == dwell_first + dwell_blocks - 1) begin
          for (int c = 0; c < CARRIERS; c++) search_delta[c] = int'(peak[c][5:0]) - HALF_LAGS;
          search_slip_pending = 1'b1;
          search_slip_block = settle_block;
        end
      end
      if (active && load_happened && tracking) begin
        filter_update(block, dump_edge);
      end
      if (active && load_happened && block == settle_block) tracking = 1'b1;
      clear_sums();
    endfunction

    function void search_block(longint block);
      longint sum_i;
      longint sum_q;
      longint energy;
      bit [63:0] value;
      bit first;
      int delta;
      first = (block == dwell_first);
      lag_updating = 1'b1;
      lag_update_block = block + 1;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int k = 0; k < LAGS; k++) begin
          delta = k - HALF_LAGS;
          sum_i = 0;
          sum_q = 0;
          for (int i = 0; i < BLOCK_WORDS; i++) begin
            if (chip(c, block_position[c][i] - delta)) begin
              sum_i -= block_i[c][i];
              sum_q -= block_q[c][i];
            end else begin
              sum_i += block_i[c][i];
              sum_q += block_q[c][i];
            end
          end
          energy = sum_i * sum_i + sum_q * sum_q;
          lag_before[c][k] = lag[c][k];
          lag_before_known[c][k] = lag_known[c][k];
          value = first ? energy : lag[c][k] + energy;
          lag[c][k] = value;
          lag_known[c][k] = 1'b1;
          if (k == 0 && first) begin
            peak[c] = {value[47:0], 16'b0};
            peak_value[c] = value;
          end else if (value > peak_value[c]) begin
            peak[c] = {value[47:0], 10'b0, k[5:0]};
            peak_value[c] = value;
          end
        end
      end
      if (first) begin
        lag_unknown = 1'b0;
        peak_unknown = 1'b0;
      end
    endfunction

    // Tracking filter, one update per block
    function void filter_update(longint block, int dump_edge);
      longint gain_d;
      longint gain_p;
      longint gain_f;
      longint gain_r;
      longint gain_b;
      longint gain_w;
      int shift_d;
      int shift_p;
      int shift_f;
      int shift_r;
      int shift_b;
      int shift_w;
      longint de[CARRIERS];
      longint dp[CARRIERS];
      longint sum_de;
      longint sum_dp;
      longint product;
      longint db;
      longint dw;
      longint dtau;
      longint dtheta;
      longint df;
      longint dr;
      longint tau;
      longint tau_next;
      longint slip;
      longint delay;
      longint doppler;
      longint rate_c;
      bit [63:0] bias;
      bit [63:0] drift;
      bit [31:0] tau_bits;
      bit [31:0] doppler_next;
      bit [23:0] rate_next;
      bit [19:0] delay_next;
      bit [8:0] sequence_number;
      bit [2:0] beam;
      bit [95:0] words[CARRIERS];
      bit [63:0] de_bits;
      bit [63:0] dp_bits;

      gain_d = sext(track[0][15:0], 16);
      gain_p = sext(track[0][31:16], 16);
      gain_f = sext(track[0][47:32], 16);
      gain_r = sext(track[0][63:48], 16);
      gain_b = sext(track[1][15:0], 16);
      gain_w = sext(track[1][31:16], 16);
      shift_d = track[2][4:0];
      shift_p = track[2][12:8];
      shift_f = track[2][20:16];
      shift_r = track[2][28:24];
      shift_b = track[2][36:32];
      shift_w = track[2][44:40];

      for (int i = 8; i <= 27; i++) begin
        track_before[i] = track[i];
        track_before_known[i] = track_known[i];
        track_torn[i] = 1'b0;
      end

      sum_de = 0;
      sum_dp = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        de[c] = (magnitude(early_i[c]) + magnitude(early_q[c])) - (magnitude(late_i[c]) + magnitude(late_q[c]));
        dp[c] = (prompt_i[c] >= 0) ? prompt_q[c] : -prompt_q[c];
        sum_de += de[c];
        sum_dp += dp[c];
      end
      product = (gain_b * sum_de) >>> shift_b;
      db = sext(product, 32);
      product = (gain_w * sum_dp) >>> shift_w;
      dw = sext(product, 32);
      bias = track[16][31:0] + db;
      drift = track[16][63:32] + dw;
      track[16] = {drift[31:0], bias[31:0]};
      sequence_number = track[17][8:0];
      beam = track[17][11:9];

      for (int c = 0; c < CARRIERS; c++) begin
        product = (gain_d * de[c]) >>> shift_d;
        dtau = sext(product, 32);
        product = (gain_p * dp[c]) >>> shift_p;
        dtheta = sext(product, 32);
        product = (gain_f * dp[c]) >>> shift_f;
        df = sext(product, 32);
        product = (gain_r * dp[c]) >>> shift_r;
        dr = sext(product, 24);

        tau = sext(track[9 + 2 * c][31:0], 32);
        tau_next = tau + dtau + db;
        slip = tau_next >>> 16;
        if (slip < -8) slip = -8;
        if (slip > 7) slip = 7;
        tau_next = tau_next - slip * 65536;
        tau_bits = tau_next[31:0];
        delay = wrap_delay(longint'(track[9 + 2 * c][51:32]) + slip, length[c]);
        delay_next = delay[19:0];

        doppler = sext(track[8 + 2 * c][31:0], 32);
        rate_c = sext(track[8 + 2 * c][55:32], 24);
        doppler = doppler + df + dw + (rate_c >>> 14);
        doppler_next = doppler[31:0];
        rate_c = rate_c + dr;
        rate_next = rate_c[23:0];

        track[8 + 2 * c] = {8'b0, rate_next, doppler_next};
        track[9 + 2 * c] = {12'b0, delay_next, tau_bits};
        de_bits = de[c];
        dp_bits = dp[c];
        track[24 + c] = {11'b0, dp_bits[20:0], 10'b0, de_bits[21:0]};
        track_known[24 + c] = 1'b1;

        product = df + dw;
        writeback_theta[c] = dtheta[31:0];
        writeback_doppler[c] = product[31:0];
        writeback_rate[c] = dr[23:0];
        writeback_slip[c] = int'(slip);
        words[c] = correction_word(doppler_next, rate_next, delay_next, tau_bits[15:8], beam, sequence_number);
      end
      track[17] = {52'b0, beam, sequence_number + 9'd1};
      writeback_pending = 1'b1;
      writeback_block = block + 1;
      queue_update(dump_edge, words);
    endfunction

    // Correction queue
    function void queue_update(int dump_edge, bit [95:0] words[CARRIERS]);
      for (int c = 0; c < CARRIERS; c++) begin
        if (pending_valid[c]) overruns.add(c, 1, dump_edge, dump_edge + WORDS_DUE_EDGES);
        pending_valid[c] = 1'b1;
        pending_word[c] = words[c];
      end
      update_dump_edge = dump_edge;
      updates_sent++;
    endfunction

    function void queue_discard();
      for (int c = 0; c < CARRIERS; c++) pending_valid[c] = 1'b0;
    endfunction

    function bit queue_has_pending();
      for (int c = 0; c < CARRIERS; c++) begin
        if (pending_valid[c]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int queue_lowest();
      for (int c = 0; c < CARRIERS; c++) begin
        if (pending_valid[c]) return c;
      end
      return -1;
    endfunction

    // The port shows a new word: it must be the lowest pending one
    function string queue_present(bit [1:0] carrier, bit [95:0] word);
      int lowest;
      lowest = queue_lowest();
      if (lowest < 0) return $sformatf("word for carrier %0d presented with no pending word", carrier);
      if (carrier != lowest) return $sformatf("carrier %0d presented while carrier %0d is the lowest pending", carrier, lowest);
      if (word != pending_word[carrier]) begin
        return $sformatf("carrier %0d word %h, expected %h", carrier, word, pending_word[carrier]);
      end
      pending_valid[carrier] = 1'b0;
      port_valid = 1'b1;
      return "";
    endfunction

    function void queue_take();
      port_valid = 1'b0;
    endfunction

    // A ring read of capture memory may meet the capture of this block
    function bit capture_open();
      longint block;
      block = word_count / BLOCK_WORDS;
      if (capture_block < 0) return 1'b0;
      return block == capture_block || (block == capture_block + 1 && word_count % BLOCK_WORDS < 16);
    endfunction

    // Sequencer state as STATUS shows it in the middle of a block
    function int expected_state(int at_edge);
      longint block;
      if (!active) return STATE_IDLE;
      if (load_pending) return (at_edge >= load_post_edge) ? STATE_WAIT : STATE_LOAD;
      if (!load_happened) return STATE_LOAD;
      block = word_count / BLOCK_WORDS;
      if (block < dwell_first) return STATE_WAIT;
      if (block <= dwell_first + dwell_blocks) return STATE_DWELL;
      if (block == settle_block) return STATE_SETTLE;
      return STATE_TRACK;
    endfunction

    // Every STATUS value, state and block count aside, that a read taken at one edge from first to
    // last may return. The beam of a strobe at the read's last edge may show too.
    function void status_values(int first, int last, output bit [63:0] values[$]);
      bit [1:0] bits;
      bit [63:0] candidate;
      bit known;
      int stop;
      values.delete();
      stop = (last == 32'h7FFF_FFFF) ? last : last + 1;
      for (int r = first; r <= stop; r++) begin
        bits = continuity.values_at(r);
        for (int v = 0; v < 2; v++) begin
          if (!bits[v]) continue;
          candidate = {48'b0, 9'b0, beam_at(r), v[0], 3'b0};
          known = 1'b0;
          foreach (values[i]) known |= values[i] == candidate;
          if (!known) values.push_back(candidate);
        end
        if (r == 32'h7FFF_FFFF) break;
      end
    endfunction

    // Register ring: expected response to a read. The counters take the edge window of the
    // read, and without one they count every event so far.
    function ring_expect_t read_expect(bit [15:0] address, int read_first = 32'h7FFF_FFFF,
                                       int read_last = 32'h7FFF_FFFF);
      ring_expect_t result;
      bit [63:0] values[$];
      int c;
      int a;
      result.opcode = OP_READ_RESPONSE;
      result.choices = 1;
      result.mask = '1;
      foreach (result.data[i]) result.data[i] = '0;
      if (address < 16'h0100) begin
        if (address >= REG_TAPS && address < REG_TAPS + 8 * CARRIERS && address[2:0] <= 3'd4) begin
          c = (address - REG_TAPS) / 8;
          case (address[2:0])
            3'd0: result.data[0] = taps[c] & 64'h1_3FFF_3FFF;
            3'd1: result.data[0] = outs[c] & 64'h3FFF_3FFF;
            3'd2: result.data[0] = starts[c] & 64'h3FFF_3FFF;
            3'd3: result.data[0] = {44'b0, length[c]};
            default: result.data[0] = {48'b0, scale[c]};
          endcase
        end else if (address >= REG_PEAK && address < REG_PEAK + CARRIERS) begin
          c = address - REG_PEAK;
          result.data[0] = peak[c];
          if (peak_unknown || lag_updating) result.mask = 64'h0000_0000_0000_FFC0;
        end else begin
          case (address)
            REG_ID: result.data[0] = ID_VALUE;
            REG_CONTROL: result.data[0] = {60'b0, dwell};
            REG_STATUS: begin
              status_values(read_first, read_last, values);
              result.choices = (values.size() == 0) ? -1 : values.size();
              foreach (values[i]) if (i < READ_CHOICES) result.data[i] = values[i];
              result.mask = 64'hFFFF_FFFF_0000_FFF8;
            end
            REG_DROPS, REG_OVERRUNS: begin
              if (address == REG_DROPS) drops.expect_values(read_first, read_last, values);
              else overruns.expect_values(read_first, read_last, values);
              // No value at all is a fault of the windows, and never a pass
              result.choices = (values.size() == 0) ? -1 : values.size();
              foreach (values[i]) if (i < READ_CHOICES) result.data[i] = values[i];
            end
            REG_HO_LATENCY: result.data[0] = {56'b0, ho_latency};
            REG_SEARCH_CYCLES: result.mask = 64'hFFFF_FFFF_FFFF_0000;
            default: begin
              result.opcode = OP_ERROR;
              result.choices = 0;
            end
          endcase
        end
      end else if (address >= CAPTURE_BASE && address < CAPTURE_BASE + 16'h0800) begin
        c = (address - CAPTURE_BASE) / 16'h0200;
        a = ((address - CAPTURE_BASE) % 16'h0200) / 2;
        result.data[0] = capture[c][a][64 * address[0] +: 64];
        if (capture_open() && a / 128 == capture_block % 2) begin
          result.choices = 2;
          result.data[1] = capture_before[c][a][64 * address[0] +: 64];
        end
        if (!capture_known[c][a] || (result.choices == 2 && !capture_before_known[c][a])) result.choices = 0;
      end else if (address >= PREDICT_BASE && address < PREDICT_BASE + 16'h0200) begin
        a = (address - PREDICT_BASE) / 2;
        result.data[0] = predict[a][64 * address[0] +: 64];
        if (!predict_known[a]) result.choices = 0;
      end else if (address >= LAG_BASE && address < LAG_BASE + 16'h0100) begin
        c = (address - LAG_BASE) / 16'h0040;
        a = address % 16'h0040;
        result.data[0] = lag[c][a];
        if (lag_updating) begin
          result.choices = 2;
          result.data[1] = lag_before[c][a];
        end
        if (lag_unknown || !lag_known[c][a] || (lag_updating && !lag_before_known[c][a])) result.choices = 0;
      end else if (address >= TRACK_BASE && address < TRACK_BASE + 16'h0080) begin
        a = address - TRACK_BASE;
        result.data[0] = track[a];
        if (track_torn[a]) begin
          result.choices = 2;
          result.data[1] = track_before[a];
          if (!track_before_known[a]) result.choices = 0;
        end
        if (!track_known[a]) result.choices = 0;
      end else begin
        result.opcode = OP_ERROR;
        result.choices = 0;
      end
      return result;
    endfunction

    // A STATUS write that a cfg reset met after its request's last byte clears continuity_lost
    // within that window or not at all
    function void status_clear_cut(int first, int last);
      continuity.add(1'b0, first, last, 1'b1);
    endfunction

    // Register ring: a write, with the response it must get. A clear of a counter or of
    // continuity_lost takes the edge window of the write.
    function bit [7:0] write(bit [15:0] address, bit [63:0] data, int write_first = 0, int write_last = 0);
      int c;
      int a;
      if (address < 16'h0100) begin
        if (address >= REG_TAPS && address < REG_TAPS + 8 * CARRIERS && address[2:0] <= 3'd4) begin
          c = (address - REG_TAPS) / 8;
          case (address[2:0])
            3'd0: taps[c] = data & 64'h1_3FFF_3FFF;
            3'd1: outs[c] = data & 64'h3FFF_3FFF;
            3'd2: starts[c] = data & 64'h3FFF_3FFF;
            3'd3: length[c] = data[19:0];
            default: scale[c] = data[15:0];
          endcase
          return OP_WRITE_RESPONSE;
        end
        if (address >= REG_PEAK && address < REG_PEAK + CARRIERS) return OP_WRITE_RESPONSE;
        case (address)
          REG_CONTROL: begin
            dwell = data[3:0];
            return OP_WRITE_RESPONSE;
          end
          REG_DROPS: begin
            drops.clear(write_first, write_last);
            return OP_WRITE_RESPONSE;
          end
          REG_OVERRUNS: begin
            overruns.clear(write_first, write_last);
            return OP_WRITE_RESPONSE;
          end
          REG_STATUS: begin
            continuity.add(1'b0, write_first, write_last);
            continuity_lost = 1'b0;
            return OP_WRITE_RESPONSE;
          end
          REG_ID, REG_HO_LATENCY, REG_SEARCH_CYCLES: return OP_WRITE_RESPONSE;
          default: return OP_ERROR;
        endcase
      end
      if (address >= CAPTURE_BASE && address < CAPTURE_BASE + 16'h0800) begin
        c = (address - CAPTURE_BASE) / 16'h0200;
        a = ((address - CAPTURE_BASE) % 16'h0200) / 2;
        if (address[0]) begin
          capture[c][a] = {data, capture_stage[c]};
          capture_before[c][a] = capture[c][a];
          capture_known[c][a] = 1'b1;
          capture_before_known[c][a] = 1'b1;
        end else begin
          capture_stage[c] = data;
        end
        return OP_WRITE_RESPONSE;
      end
      if (address >= PREDICT_BASE && address < PREDICT_BASE + 16'h0200) begin
        a = (address - PREDICT_BASE) / 2;
        if (address[0]) begin
          predict[a] = {data, predict_stage};
          predict_known[a] = 1'b1;
        end else begin
          predict_stage = data;
        end
        return OP_WRITE_RESPONSE;
      end
      if (address >= LAG_BASE && address < LAG_BASE + 16'h0100) begin
        c = (address - LAG_BASE) / 16'h0040;
        a = address % 16'h0040;
        lag[c][a] = data;
        lag_before[c][a] = data;
        lag_known[c][a] = 1'b1;
        lag_before_known[c][a] = 1'b1;
        return OP_WRITE_RESPONSE;
      end
      if (address >= TRACK_BASE && address < TRACK_BASE + 16'h0080) begin
        track[address - TRACK_BASE] = data;
        track_known[address - TRACK_BASE] = 1'b1;
        track_torn[address - TRACK_BASE] = 1'b0;
        return OP_WRITE_RESPONSE;
      end
      return OP_ERROR;
    endfunction

  endclass

endpackage
