// Pilot capture and replay. Corrected samples are packed eight to a word per carrier and
// written into that carrier's memory at {parity, word / 8}, for every block that starts
// with capture_on set. A replay reads one word every eight cycles and sends one sample per
// cycle. A capture write wins the port, so a read can slip by one cycle, and the slipped
// word is then passed straight from the wrapper's register for its first sample. Ring
// accesses take the cycles that neither of these uses on the addressed memory.

module capture (
  input  wire          clk,
  input  wire          rst,
  output logic         enable_next,

  // stage W samples
  input  wire          capture_on,
  input  wire          w_valid,
  input  wire [1:0]    w_carrier,
  input  wire [9:0]    w_word,
  input  wire          w_parity,
  input  wire [7:0]    w_i,
  input  wire [7:0]    w_q,

  // replay to the search
  input  wire          replay_soon,
  input  wire          replay_start,
  input  wire [1:0]    replay_carrier,
  input  wire          replay_parity,
  output logic         r_valid,
  output logic [7:0]   r_i,
  output logic [7:0]   r_q,

  // ring target capture
  input  wire          capture_soon,
  input  wire          capture_req,
  input  wire          acc_write,
  // The bridge decodes the range, so only the carrier, word and half bits are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]   acc_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [63:0]   acc_wdata,
  output logic         capture_done,
  output logic [63:0]  capture_rdata,

  // capture memories u_capture_0 to u_capture_3
  output logic [3:0]   mem_enable,
  output logic [3:0]   mem_write,
  output logic [31:0]  mem_address,
  output logic [511:0] mem_write_data,
  input  wire [511:0]  mem_read_data
);

  // A block is captured whole or not at all, as decided at its first sample.
  logic block_start;
  logic block_capture;
  logic capturing;

  assign block_start = w_valid && w_carrier == 2'd0 && w_word == 10'd0;
  assign capturing = block_start ? capture_on : block_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_capture <= 1'b0;
    end else if (block_start) begin
      block_capture <= capture_on;
    end
  end

  // packing, the eighth sample completes the word and writes it at the next edge
  logic [127:0] pack [4];
  logic [3:0]   capture_write;

  always_ff @(posedge clk) begin
    if (w_valid && capturing) begin
      case (w_word[2:0])
        3'd0: pack[w_carrier][15:0] <= {w_q, w_i};
        3'd1: pack[w_carrier][31:16] <= {w_q, w_i};
        3'd2: pack[w_carrier][47:32] <= {w_q, w_i};
        3'd3: pack[w_carrier][63:48] <= {w_q, w_i};
        3'd4: pack[w_carrier][79:64] <= {w_q, w_i};
        3'd5: pack[w_carrier][95:80] <= {w_q, w_i};
        3'd6: pack[w_carrier][111:96] <= {w_q, w_i};
        default: pack[w_carrier][127:112] <= {w_q, w_i};
      endcase
    end
  end

  always_comb begin
    capture_write = 4'd0;
    capture_write[w_carrier] = w_valid && capturing && w_word[2:0] == 3'd7;
  end

  // replay read requests, one every eight cycles from replay_start
  logic       read_active;
  logic [1:0] read_carrier;
  logic       read_parity;
  logic [6:0] read_word;
  logic [2:0] read_phase;
  logic       retry;
  logic [6:0] retry_word;

  logic       request;
  logic [1:0] request_carrier;
  logic       request_parity;
  logic [6:0] request_word;
  logic       blocked;
  logic [3:0] read_issue;

  assign request = replay_start || retry || (read_active && read_phase == 3'd0);
  assign request_carrier = replay_start ? replay_carrier : read_carrier;
  assign request_parity = replay_start ? replay_parity : read_parity;
  assign request_word = replay_start ? 7'd0 : (retry ? retry_word : read_word);
  assign blocked = capture_write[request_carrier];

  always_comb begin
    read_issue = 4'd0;
    read_issue[request_carrier] = request && !blocked;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      retry <= 1'b0;
    end else begin
      retry <= request && blocked;
      if (replay_start) begin
        read_active <= 1'b1;
      end else if (read_active && read_phase == 3'd0 && read_word == 7'd127) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    retry_word <= request_word;
    if (replay_start) begin
      read_carrier <= replay_carrier;
      read_parity <= replay_parity;
      read_word <= 7'd1;
      read_phase <= 3'd1;
    end else if (read_active) begin
      read_phase <= read_phase + 3'd1;
      if (read_phase == 3'd0) begin
        read_word <= read_word + 7'd1;
      end
    end
  end

  // ring accesses
  logic [1:0]  ring_carrier;
  logic [7:0]  ring_word;
  logic        ring_half;
  logic        ring_start;
  logic        ring_free;
  logic        ring_in_flight;
  logic        ring_stage;
  logic [3:0]  ring_issue;
  logic        ring_write_issue;
  logic        ring_read_issue;
  logic [63:0] staging;

  assign ring_carrier = acc_address[10:9];
  assign ring_word = acc_address[8:1];
  assign ring_half = acc_address[0];
  assign ring_start = capture_req && !ring_in_flight && !capture_done;
  assign ring_free = !capture_write[ring_carrier] && !read_issue[ring_carrier];
  assign ring_stage = ring_start && acc_write && !ring_half;
  assign ring_write_issue = ring_start && acc_write && ring_half && ring_free;
  assign ring_read_issue = ring_start && !acc_write && ring_free;

  always_comb begin
    ring_issue = 4'd0;
    ring_issue[ring_carrier] = ring_write_issue || ring_read_issue;
  end

  always_ff @(posedge clk) begin
    if (ring_stage) begin
      staging <= acc_wdata;
    end
  end

  // memory ports, capture write first, then replay read, then ring
  logic [7:0] address [4];
  logic [3:0] ring_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_enable <= 4'd0;
      mem_write <= 4'd0;
      ring_data <= 4'd0;
    end else begin
      mem_enable <= capture_write | read_issue | ring_issue;
      mem_write <= capture_write | (ring_write_issue ? ring_issue : 4'd0);
      ring_data <= ring_write_issue ? ring_issue : 4'd0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_port
    always_ff @(posedge clk) begin
      if (capture_write[c]) begin
        address[c] <= {w_parity, w_word[9:3]};
      end else if (read_issue[c]) begin
        address[c] <= {request_parity, request_word};
      end else if (ring_issue[c]) begin
        address[c] <= ring_word;
      end
    end

    // The ring's word goes straight from the bridge's stable data to the macro.
    assign mem_address[8*c +: 8] = address[c];
    assign mem_write_data[128*c +: 128] = ring_data[c] ? {acc_wdata, staging} : pack[c];
  end

  // returning reads, data in the wrapper's register two cycles after the address
  logic       replay_return [3];
  logic [1:0] replay_return_carrier [3];
  logic       ring_return [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        replay_return[s] <= 1'b0;
        ring_return[s] <= 1'b0;
      end
    end else begin
      replay_return[0] <= request && !blocked;
      ring_return[0] <= ring_read_issue;
      for (int s = 1; s < 3; s++) begin
        replay_return[s] <= replay_return[s-1];
        ring_return[s] <= ring_return[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    replay_return_carrier[0] <= request_carrier;
    for (int s = 1; s < 3; s++) begin
      replay_return_carrier[s] <= replay_return_carrier[s-1];
    end
  end

  // ring completion
  logic [1:0]   ring_return_carrier;
  logic         ring_return_half;
  logic [127:0] ring_returned;

  always_ff @(posedge clk) begin
    if (ring_read_issue) begin
      ring_return_carrier <= ring_carrier;
      ring_return_half <= ring_half;
    end
  end

  assign ring_returned = mem_read_data[128*ring_return_carrier +: 128];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_in_flight <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      ring_in_flight <= ring_read_issue || (ring_in_flight && !ring_return[2]);
      capture_done <= ring_stage || ring_write_issue || ring_return[2];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_return[2]) begin
      capture_rdata <= ring_return_half ? ring_returned[127:64] : ring_returned[63:0];
    end
  end

  // replay output, r_valid from the fourth edge after replay_start for 1,024 cycles
  logic [2:0]   start_delay;
  logic [9:0]   sample_count;
  logic [127:0] replay_returned;
  logic [127:0] current;
  logic         bypass;
  logic [15:0]  sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= 3'd0;
      r_valid <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], replay_start};
      r_valid <= start_delay[2] || (r_valid && sample_count != 10'd1023);
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[2]) begin
      sample_count <= 10'd0;
    end else if (r_valid) begin
      sample_count <= sample_count + 10'd1;
    end
  end

  assign replay_returned = mem_read_data[128*replay_return_carrier[2] +: 128];

  always_ff @(posedge clk) begin
    if (replay_return[2]) begin
      current <= replay_returned;
    end
  end

  // A word that arrives with its own first sample was slipped by a capture write.
  assign bypass = replay_return[2] && sample_count[2:0] == 3'd0;
  assign sample = bypass ? replay_returned[15:0] : current[16*sample_count[2:0] +: 16];
  assign r_i = sample[7:0];
  assign r_q = sample[15:8];

  assign enable_next = capture_on || block_capture || replay_soon || replay_start
                     || read_active || retry || (|start_delay) || r_valid
                     || replay_return[0] || replay_return[1] || replay_return[2]
                     || capture_soon || capture_req || ring_in_flight || capture_done
                     || (|mem_enable);

endmodule
