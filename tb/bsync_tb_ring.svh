// Register ring master and monitor, included in bsync_tb

  typedef struct {
    bit [7:0] bytes[16];
    int length;
    int start_edge;
    int core_edge;
  } frame_t;

  frame_t responses[$];
  frame_t forwards_expected[$];
  frame_t out_frame;
  bit out_active = 1'b0;
  int ring_latency_max = 0;
  int ring_transactions = 0;
  int first_edge_last = 0;
  int ring_bytes_sent = 0;

  // Ring line as the node takes it at each clk_cfg edge, and the clk_core edges seen by then
  bit cfg_in_frame_taken = 1'b0;
  bit [7:0] cfg_in_data_taken = 8'h00;
  int core_edge_at_cfg = 0;
  real cfg_edge_time = 0.0;
  real core_edge_time = 0.0;

  always @(posedge clk_cfg) begin
    cfg_in_frame_taken <= cfg_in_frame;
    cfg_in_data_taken <= cfg_in_data;
    core_edge_at_cfg = core_edge;
    cfg_edge_time = $realtime;
  end

  always @(posedge clk_core) core_edge_time = $realtime;

  // The value of core_edge_at_cfg at a later clk_cfg edge, with both clocks at their periods
  function automatic int core_edge_at_cfg_edge(int cfg_edge_number);
    real at;
    at = cfg_edge_time + 10.0 * real'(cfg_edge_number - cfg_edge);
    return core_edge + int'($floor((at - core_edge_time) / (core_low_ns + core_high_ns)));
  endfunction

  // Ring output in every cycle. The first edge of a reset is not judged, because a netlist
  // starts from a random state, and the node stays in reset up to the second edge after release.
  int response_cycle = -1;
  bit cfg_out_frame_last = 1'b0;

  function automatic void monitor_cfg_out();
    bit forward_start;
    if (cfg_in_reset && cfg_edge < cfg_reset_edge + 2) begin
      response_cycle = -1;
    end else if (cfg_in_reset || cfg_edge <= cfg_release_edge + 1) begin
      if (cfg_out_frame !== 1'b0 || cfg_out_data !== 8'h00) begin
        fail($sformatf("cfg_out_frame %b cfg_out_data %h during the cfg reset, expected 0 and 00", cfg_out_frame, cfg_out_data));
      end
      response_cycle = -1;
    end else if (response_cycle >= 0) begin
      response_cycle++;
      if (response_cycle == 12) begin
        if (cfg_out_frame !== 1'b0 || cfg_out_data !== 8'h00) begin
          fail($sformatf("cfg_out_frame %b cfg_out_data %h in the idle cycle after a response, expected 0 and 00",
                         cfg_out_frame, cfg_out_data));
        end
        response_cycle = -1;
      end
    end else begin
      forward_start = forwards_expected.size() > 0 && forwards_expected[0].start_edge == cfg_edge;
      if (cfg_out_frame === 1'b1 && !cfg_out_frame_last && !forward_start) begin
        response_cycle = 0;
      end else begin
        if (cfg_out_frame === 1'b1 && !cfg_in_frame_taken) begin
          fail($sformatf("cfg_out_frame high at cfg edge %0d with no frame on cfg_in", cfg_edge));
        end
        if (cfg_out_data !== cfg_in_data_taken) begin
          fail($sformatf("cfg_out_data %h at cfg edge %0d, expected %h from cfg_in_data", cfg_out_data, cfg_edge,
                         cfg_in_data_taken));
        end
      end
    end
    cfg_out_frame_last = cfg_out_frame === 1'b1;
  endfunction

  // Frames leaving on cfg_out_*; none is collected while the ring node is in reset
  always @(negedge clk_cfg) begin
    monitor_cfg_out();
    if (!rst_cfg_n || cfg_in_reset) begin
      if (out_active) ring_frame_cut(out_frame);
      out_active = 1'b0;
    end else if (cfg_out_frame === 1'b1) begin
      if (!out_active) begin
        out_active = 1'b1;
        out_frame.length = 0;
        out_frame.start_edge = cfg_edge;
        out_frame.core_edge = core_edge_at_cfg;
      end
      if (out_frame.length < 16) out_frame.bytes[out_frame.length] = cfg_out_data;
      out_frame.length++;
    end else if (out_active) begin
      out_active = 1'b0;
      ring_frame_done(out_frame);
    end
    if (forwards_expected.size() > 0 && cfg_edge >= forwards_expected[0].start_edge &&
        !(out_active && out_frame.start_edge == forwards_expected[0].start_edge)) begin
      fail($sformatf("frame for node %h not forwarded at cfg edge %0d", forwards_expected[0].bytes[0],
                     forwards_expected[0].start_edge));
      void'(forwards_expected.pop_front());
    end
  end

  function automatic string frame_text(frame_t frame);
    string text;
    text = "";
    for (int i = 0; i < frame.length && i < 16; i++) text = {text, $sformatf("%h ", frame.bytes[i])};
    return text;
  endfunction

  function automatic void ring_frame_done(frame_t frame);
    frame_t expected;
    bit same;
    if (forwards_expected.size() > 0 && forwards_expected[0].start_edge == frame.start_edge) begin
      expected = forwards_expected.pop_front();
      same = frame.length == expected.length;
      for (int i = 0; i < expected.length && i < 16; i++) same &= frame.bytes[i] == expected.bytes[i];
      if (!same) fail($sformatf("forwarded frame %s, expected %s", frame_text(frame), frame_text(expected)));
    end else if (frame.bytes[0] == MASTER_ID) begin
      responses.push_back(frame);
      gate_ring_done();
    end else begin
      fail($sformatf("unexpected frame on cfg_out at cfg edge %0d: %s", frame.start_edge, frame_text(frame)));
    end
  endfunction

  // A forwarded frame that a cfg reset cuts must match its request up to the cut
  int forwards_cut = 0;

  function automatic void ring_frame_cut(frame_t frame);
    frame_t expected;
    bit same;
    if (forwards_expected.size() == 0 || forwards_expected[0].start_edge != frame.start_edge) return;
    expected = forwards_expected.pop_front();
    same = frame.length > 0 && frame.length < expected.length;
    for (int i = 0; i < frame.length && i < 16; i++) same &= frame.bytes[i] == expected.bytes[i];
    if (!same) fail($sformatf("forwarded frame cut by the cfg reset %s, expected the start of %s", frame_text(frame),
                              frame_text(expected)));
    note($sformatf("cfg reset cut the frame for node %h after %0d bytes", expected.bytes[0], frame.length));
    forwards_cut++;
  endfunction

  // Bytes are driven at the falling edge; the idle cycle before a frame is kept by the first wait.
  // An access to the core can be taken from the clk_core edge after the last byte's clk_cfg edge.
  int request_core_edge = 0;
  int job_first_core;
  int job_last_core;

  task automatic ring_send(input bit [7:0] bytes[16], input int length, input int start_edge,
                           output int first_edge, output int last_edge);
    @(negedge clk_cfg);
    while (start_edge > 0 && cfg_edge + 1 < start_edge) @(negedge clk_cfg);
    for (int i = 0; i < length; i++) begin
      cfg_in_frame = 1'b1;
      cfg_in_data = bytes[i];
      if (i == 0) begin
        first_edge = cfg_edge + 1;
        first_edge_last = first_edge;
        if (bytes[0] == NODE_ID) gate_ring_start(bytes[1], {bytes[3], bytes[2]}, length);
      end
      ring_bytes_sent++;
      @(negedge clk_cfg);
    end
    last_edge = cfg_edge;
    request_core_edge = core_edge_at_cfg + 1;
    cfg_in_frame = 1'b0;
    cfg_in_data = '0;
  endtask

  function automatic void request_bytes(bit [7:0] destination, bit [7:0] opcode, bit [15:0] address,
                                        bit [63:0] data, output bit [7:0] bytes[16]);
    bytes[0] = destination;
    bytes[1] = opcode;
    bytes[2] = address[7:0];
    bytes[3] = address[15:8];
    for (int i = 0; i < 8; i++) bytes[4 + i] = data[8 * i +: 8];
    for (int i = 12; i < 16; i++) bytes[i] = 8'h5A;
  endfunction

  // A frame for another node, which must come out one cycle later
  task automatic ring_pass(bit [7:0] destination, bit [7:0] opcode, bit [15:0] address, bit [63:0] data,
                           bit forwarded);
    bit [7:0] bytes[16];
    frame_t expected;
    int first_edge;
    int last_edge;
    request_bytes(destination, opcode, address, data, bytes);
    expected.bytes = bytes;
    expected.length = 12;
    fork
      ring_send(bytes, 12, 0, first_edge, last_edge);
      begin
        // One cycle later on the wire: shown from the edge that takes the first byte in
        @(negedge clk_cfg);
        expected.start_edge = cfg_edge + 1;
        if (forwarded) forwards_expected.push_back(expected);
      end
    join
  endtask

  task automatic ring_wait_response(input int last_edge, output frame_t response, output bit got);
    got = 1'b0;
    while (responses.size() == 0 && cfg_edge < last_edge + 64) @(negedge clk_cfg);
    if (responses.size() > 0) begin
      response = responses.pop_front();
      got = 1'b1;
    end
  endtask

  // One transaction with node 0x42: request, response, latency and framing checks
  task automatic ring_exchange(input bit [7:0] opcode, input bit [15:0] address, input bit [63:0] data,
                               input int start_edge, output bit [7:0] response_opcode, output bit [63:0] response_data,
                               output int last_edge);
    bit [7:0] bytes[16];
    frame_t response;
    bit got;
    int first_edge;
    int latency;
    request_bytes(NODE_ID, opcode, address, data, bytes);
    ring_send(bytes, 12, start_edge, first_edge, last_edge);
    // A strobe acts on the registers even when no word follows it. Words leave
    // the model's queue within 16 edges, so older strobes are applied in order.
    model.apply_strobes(core_edge - 16);
    expect_at_end = model.read_expect(address);
    state_at_end = model.expected_state(core_edge);
    ring_wait_response(last_edge, response, got);
    response_opcode = 8'h00;
    response_data = '0;
    if (!got) begin
      fail($sformatf("no response to opcode %h at address %h (request ended at cfg edge %0d)", opcode, address, last_edge));
      return;
    end
    ring_transactions++;
    // Counted on the wire: the last byte is on the ring in the cycle before the edge that takes it
    latency = response.start_edge - last_edge + 1;
    if (latency > ring_latency_max) ring_latency_max = latency;
    if (latency < 2 || latency > 48) begin
      fail($sformatf("response to address %h starts %0d cycles after the request, limits 2 to 48", address, latency));
    end
    if (response.length != 12) fail($sformatf("response of %0d bytes: %s", response.length, frame_text(response)));
    job_latency = latency;
    job_first_core = request_core_edge;
    job_last_core = response.core_edge;
    if ({response.bytes[3], response.bytes[2]} != address) begin
      fail($sformatf("response carries address %h, request had %h", {response.bytes[3], response.bytes[2]}, address));
    end
    response_opcode = response.bytes[1];
    for (int i = 0; i < 8; i++) response_data[8 * i +: 8] = response.bytes[4 + i];
  endtask

  // Ring agent: the run sequences queue jobs, and this one process carries them out in order

  ring_queue ring = new();
  event ring_job_finished;
  int ring_jobs_done = 0;
  ring_expect_t expect_at_end;
  int state_at_end;
  bit [7:0] job_opcode;
  bit [63:0] job_data;
  int job_last_edge;
  int job_latency;
  frame_t job_response;
  bit job_got;

  // The counters and STATUS are judged on the read's own edge window, from the request's last
  // byte to the response's first, and the read then tells the model where an earlier clear fell
  function automatic void check_read(bit [15:0] address, bit [7:0] opcode, bit [63:0] data);
    ring_expect_t expect_after;
    bit [63:0] lowest;
    bit [63:0] highest;
    model.apply_strobes(core_edge - 16);
    if (address == REG_DROPS || address == REG_OVERRUNS || address == REG_STATUS) begin
      expect_after = model.read_expect(address, job_first_core, job_last_core);
      if (expect_after.choices < 0 || expect_after.choices > READ_CHOICES) begin
        fail($sformatf("read of %h: the model's edge windows allow %0d values, which it cannot judge", address,
                       expect_after.choices));
      end else if (!expect_matches(expect_after, opcode, data)) begin
        lowest = expect_after.data[0];
        highest = expect_after.data[0];
        for (int i = 1; i < expect_after.choices; i++) begin
          if (expect_after.data[i] < lowest) lowest = expect_after.data[i];
          if (expect_after.data[i] > highest) highest = expect_after.data[i];
        end
        if (expect_after.choices == 1) begin
          fail($sformatf("read of %h: opcode %h data %h, expected opcode %h data %h under mask %h", address, opcode,
                         data, expect_after.opcode, lowest, expect_after.mask));
        end else begin
          fail($sformatf("read of %h: opcode %h data %h, expected opcode %h and one of %0d values from %h to %h under mask %h",
                         address, opcode, data, expect_after.opcode, expect_after.choices, lowest, highest,
                         expect_after.mask));
        end
      end else if (address == REG_DROPS) begin
        model.drops.settle(data, job_first_core, job_last_core);
      end else if (address == REG_STATUS) begin
        model.continuity.settle(data[3], job_first_core);
      end else begin
        model.overruns.settle(data, job_first_core, job_last_core);
      end
      return;
    end
    expect_after = model.read_expect(address);
    if (!expect_matches(expect_at_end, opcode, data) && !expect_matches(expect_after, opcode, data)) begin
      fail($sformatf("read of %h: opcode %h data %h, expected opcode %h data %h (or %h) under mask %h",
                     address, opcode, data, expect_after.opcode, expect_after.data[0], expect_after.data[1], expect_after.mask));
    end
  endfunction

  function automatic void check_write(bit [15:0] address, bit [63:0] data, bit [7:0] opcode, bit [63:0] echo);
    bit [7:0] expected;
    expected = model.write(address, data, job_first_core, job_last_core);
    if (opcode != expected) fail($sformatf("write of %h to %h: response %h, expected %h", data, address, opcode, expected));
    if (opcode == OP_WRITE_RESPONSE && echo != data) fail($sformatf("write of %h to %h echoed %h", data, address, echo));
  endfunction

  initial begin
    ring_job_t job;
    bit [7:0] bytes[16];
    int first_edge;
    cfg_in_frame = 1'b0;
    cfg_in_data = '0;
    forever begin
      @(negedge clk_cfg);
      while (ring.jobs.size() > 0) begin
        job = ring.jobs.pop_front();
        case (job.kind)
          JOB_READ, JOB_WRITE, JOB_RAW: begin
            ring_exchange(job.opcode, job.address, job.data, job.start_edge, job_opcode, job_data, job_last_edge);
            if (job.kind == JOB_READ) check_read(job.address, job_opcode, job_data);
            if (job.kind == JOB_WRITE) check_write(job.address, job.data, job_opcode, job_data);
          end
          JOB_SEND: begin
            request_bytes(job.destination, job.opcode, job.address, job.data, bytes);
            ring_send(bytes, job.length, job.start_edge, first_edge, job_last_edge);
          end
          JOB_WAIT: ring_wait_response(job_last_edge, job_response, job_got);
          default: ring_pass(job.destination, job.opcode, job.address, job.data, job.forwarded);
        endcase
        ring_jobs_done++;
        -> ring_job_finished;
      end
    end
  end

  task automatic ring_job(int kind, bit [7:0] destination, bit [7:0] opcode, bit [15:0] address, bit [63:0] data,
                          int length, int start_edge, bit forwarded);
    ring.post(kind, destination, opcode, address, data, length, start_edge, forwarded);
    ring_sync();
  endtask

  function automatic bit expect_matches(ring_expect_t expected, bit [7:0] opcode, bit [63:0] data);
    if (opcode != expected.opcode) return 1'b0;
    if (expected.opcode != OP_READ_RESPONSE || expected.choices == 0) return 1'b1;
    for (int i = 0; i < expected.choices; i++) begin
      if ((data & expected.mask) == (expected.data[i] & expected.mask)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Jobs queued without waiting, and the wait for all of them
  function automatic void post_read(bit [15:0] address);
    ring.read(address);
  endfunction

  function automatic void post_write(bit [15:0] address, bit [63:0] data);
    ring.write(address, data);
  endfunction

  task automatic ring_sync();
    while (ring_jobs_done < ring.posted) @(ring_job_finished);
  endtask

  // What the run sequences call
  task automatic reg_read(input bit [15:0] address, output bit [63:0] data);
    ring_job(JOB_READ, NODE_ID, OP_READ, address, '0, 12, 0, 1'b0);
    data = job_data;
  endtask

  task automatic reg_check(bit [15:0] address);
    post_read(address);
    ring_sync();
  endtask

  task automatic reg_check_at(bit [15:0] address, int start_edge);
    ring_job(JOB_READ, NODE_ID, OP_READ, address, '0, 12, start_edge, 1'b0);
  endtask

  task automatic reg_write(bit [15:0] address, bit [63:0] data);
    post_write(address, data);
    ring_sync();
  endtask

  task automatic ring_raw(input bit [7:0] opcode, input bit [15:0] address, input bit [63:0] data,
                          output bit [7:0] response_opcode, output bit [63:0] response_data);
    ring_job(JOB_RAW, NODE_ID, opcode, address, data, 12, 0, 1'b0);
    response_opcode = job_opcode;
    response_data = job_data;
  endtask

  task automatic ring_send_frame(bit [7:0] destination, bit [7:0] opcode, bit [15:0] address, bit [63:0] data, int length);
    ring_job(JOB_SEND, destination, opcode, address, data, length, 0, 1'b0);
  endtask

  task automatic ring_wait(output frame_t response, output bit got);
    ring_job(JOB_WAIT, NODE_ID, 8'h00, 16'h0, '0, 0, 0, 1'b0);
    response = job_response;
    got = job_got;
  endtask

  task automatic ring_forward(bit [7:0] destination, bit [7:0] opcode, bit [15:0] address, bit [63:0] data, bit forwarded);
    ring_job(JOB_PASS, destination, opcode, address, data, 12, 0, forwarded);
  endtask
