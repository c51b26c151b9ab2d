// Lag search of one block, carrier 0 to 3. Each carrier's captured block is replayed at
// one sample per cycle into LAGS lanes, which correlate it against a LAGS-stage replica
// shift. While the lanes work on one carrier, the other search generator fills the shadow
// shift for the next, and the shadow loads in the cycle of the switch. At the switch the
// sums move into the unload chain, which feeds the energy path one lag per cycle.

module lag_search #(
  parameter int LAGS = 48
) (
  input  wire          clk,
  input  wire          rst,
  output logic         enable_next,

  // sequencer
  input  wire          search_soon,
  input  wire          search_start,
  input  wire          search_first,
  input  wire          search_parity,
  input  wire          discard,
  output logic         search_done,
  output logic [15:0]  search_cycles,
  output logic [23:0]  peak_lag,
  output logic [191:0] peak_energy,

  // replica snapshots
  output logic [1:0]   snap_carrier,
  output logic         snap_parity,
  input  wire [13:0]   snap_sr1,
  input  wire [13:0]   snap_sr2,
  input  wire [20:0]   snap_count,
  input  wire          snap_stopped,

  // replica registers, one field per carrier
  input  wire [115:0]  taps,
  input  wire [111:0]  outs,
  input  wire [111:0]  starts,
  input  wire [79:0]   lengths,

  // replay from capture
  output logic         replay_soon,
  output logic         replay_start,
  output logic [1:0]   replay_carrier,
  output logic         replay_parity,
  input  wire          r_valid,
  input  wire [7:0]    r_i,
  input  wire [7:0]    r_q,

  // lag memories u_lag_0 to u_lag_3
  output logic [3:0]   mem_read_enable,
  output logic [23:0]  mem_read_address,
  input  wire [255:0]  mem_read_data,
  output logic [3:0]   mem_write_enable,
  output logic [23:0]  mem_write_address,
  output logic [255:0] mem_write_data,

  // ring target lag
  input  wire          lag_soon,
  input  wire          lag_req,
  input  wire          acc_write,
  // The bridge decodes the range, so only the carrier and lag bits are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]   acc_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [63:0]   acc_wdata,
  output logic         lag_done,
  output logic [63:0]  lag_rdata
);

  localparam int GROUPS = LAGS / 8;

  // Schedule counter. The top three bits name the carrier whose lanes run (7 is the fill
  // before carrier 0, 4 the unload after carrier 3) and the low ten bits the cycle in it.
  // Offset 0 loads the replica shift and clears the lanes at the next edge, offsets 1 to
  // 1023 shift the replica, and the last LAGS offsets fill the shadow for the next carrier.
  localparam logic [12:0] SCHEDULE_START = 13'(8192 - LAGS - 1);

  logic        running;
  logic [12:0] schedule;
  logic [2:0]  slot;
  logic [9:0]  offset;
  logic        first;
  logic        parity;

  assign slot = schedule[12:10];
  assign offset = schedule[9:0];

  logic in_carrier;
  logic before_next;
  logic [1:0] next_carrier;
  logic replica_load;
  logic replica_step;
  logic fill_step;
  logic generator_load;
  logic clear_next;
  logic unload_valid;
  logic unload_last;

  assign in_carrier = running && !slot[2];
  assign before_next = running && (slot == 3'd7 || slot < 3'd3);
  assign next_carrier = slot[1:0] + 2'd1;
  assign replica_load = in_carrier && offset == 10'd0;
  assign replica_step = in_carrier && offset != 10'd0;
  assign fill_step = before_next && offset >= 10'(1024 - LAGS);
  assign generator_load = before_next && offset == 10'(1023 - LAGS);
  assign clear_next = running && (slot < 3'd5) && offset == 10'd0;
  assign unload_valid = running && slot != 3'd7 && slot != 3'd0 && offset >= 10'd2
                      && offset < 10'(LAGS + 2);
  assign unload_last = slot == 3'd4 && offset == 10'(LAGS + 1);

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      running <= 1'b0;
    end else if (search_start) begin
      running <= 1'b1;
    end else if (running && unload_last) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      schedule <= SCHEDULE_START;
      first <= search_first;
      parity <= search_parity;
    end else if (running) begin
      schedule <= schedule + 13'd1;
    end
  end

  // snapshot read for the generator loaded next
  always_ff @(posedge clk) begin
    if (search_start) begin
      snap_carrier <= 2'd0;
      snap_parity <= search_parity;
    end else if (replica_load) begin
      snap_carrier <= next_carrier;
    end
  end

  // replay requests, five cycles before the lanes take sample 0
  always_ff @(posedge clk) begin
    if (rst || discard) begin
      replay_soon <= 1'b0;
      replay_start <= 1'b0;
    end else begin
      replay_soon <= before_next && offset == 10'd1018;
      replay_start <= before_next && offset == 10'd1019;
    end
  end

  always_ff @(posedge clk) begin
    if (before_next && offset == 10'd1019) begin
      replay_carrier <= next_carrier;
      replay_parity <= parity;
    end
  end

  // search generators: generator 0 serves carriers 0 and 2, generator 1 carriers 1 and 3
  logic [1:0] chip;
  logic [1:0] generator_step;
  logic [1:0] generator_loads;
  logic [1:0] upper;

  assign generator_step[0] = (replica_step && !slot[0]) || (fill_step && slot[0]);
  assign generator_step[1] = (replica_step && slot[0]) || (fill_step && !slot[0]);
  assign generator_loads[0] = generator_load && slot[0];
  assign generator_loads[1] = generator_load && !slot[0];
  assign upper[0] = slot == 3'd1 || slot == 3'd2;
  assign upper[1] = slot == 3'd2 || slot == 3'd3;

  for (genvar g = 0; g < 2; g++) begin : g_generator
    logic [1:0] carrier;

    assign carrier = {upper[g], 1'(g)};

    lag_generator u_generator (
      .clk          (clk),
      .load         (generator_loads[g]),
      .step         (generator_step[g]),
      .snap_sr1     (snap_sr1),
      .snap_sr2     (snap_sr2),
      .snap_count   (snap_count),
      .snap_stopped (snap_stopped),
      .feedback1    (taps[29*carrier +: 14]),
      .feedback2    (taps[29*carrier + 14 +: 14]),
      .joined       (taps[29*carrier + 28]),
      .output1      (outs[28*carrier +: 14]),
      .output2      (outs[28*carrier + 14 +: 14]),
      .start1       (starts[28*carrier +: 14]),
      .start2       (starts[28*carrier + 14 +: 14]),
      .length       (lengths[20*carrier +: 20]),
      .chip         (chip[g])
    );
  end

  // Sample and clear copies, one per group of eight lanes, so that no copy drives more
  // than 16 accumulators. They must stay separate registers through synthesis.
  logic [15:0] sample;

  assign sample = r_valid ? {r_q, r_i} : 16'd0;

  logic [7:0] copy_i [GROUPS];
  logic [7:0] copy_q [GROUPS];
  logic       copy_clear [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    always_ff @(posedge clk) begin
      copy_i[g] <= sample[7:0];
      copy_q[g] <= sample[15:8];
      copy_clear[g] <= clear_next;
    end
  end

  // lanes, with element k + 1 of the replica and shadow arrays in lane k
  logic        replica [LAGS + 1];
  logic        shadow [LAGS + 1];
  logic [19:0] chain_i [LAGS + 1];
  logic [19:0] chain_q [LAGS + 1];

  assign replica[0] = chip[slot[0]];
  assign shadow[0] = chip[!slot[0]];
  assign chain_i[LAGS] = 20'd0;
  assign chain_q[LAGS] = 20'd0;

  for (genvar k = 0; k < LAGS; k++) begin : g_lane
    lag_lane u_lane (
      .clk          (clk),
      .clear        (copy_clear[k / 8]),
      .sample_i     (copy_i[k / 8]),
      .sample_q     (copy_q[k / 8]),
      .replica_load (replica_load),
      .replica_in   (replica[k]),
      .replica      (replica[k + 1]),
      .shadow_in    (shadow[k]),
      .shadow       (shadow[k + 1]),
      .chain_i_in   (chain_i[k + 1]),
      .chain_q_in   (chain_q[k + 1]),
      .chain_i      (chain_i[k]),
      .chain_q      (chain_q[k])
    );
  end

  // energy path
  logic finishing;
  logic energy_busy;

  lag_energy u_energy (
    .clk               (clk),
    .rst               (rst),
    .discard           (discard),
    .first             (first),
    .unload_valid      (unload_valid),
    .unload_lag        (6'(offset - 10'd2)),
    .unload_carrier    (slot[1:0] - 2'd1),
    .unload_last       (unload_last),
    .unload_i          (chain_i[0]),
    .unload_q          (chain_q[0]),
    .finishing         (finishing),
    .busy              (energy_busy),
    .peak_lag          (peak_lag),
    .peak_energy       (peak_energy),
    .mem_read_enable   (mem_read_enable),
    .mem_read_address  (mem_read_address),
    .mem_read_data     (mem_read_data),
    .mem_write_enable  (mem_write_enable),
    .mem_write_address (mem_write_address),
    .mem_write_data    (mem_write_data),
    .lag_req           (lag_req),
    .acc_write         (acc_write),
    .acc_address       (acc_address[7:0]),
    .acc_wdata         (acc_wdata),
    .lag_done          (lag_done),
    .lag_rdata         (lag_rdata)
  );

  // Search time, counted from the edge at which the block's first sample left the
  // splitter. That edge is two before the one that takes search_start, so we start at 2.
  logic [12:0] elapsed;

  always_ff @(posedge clk) begin
    if (search_start) begin
      elapsed <= 13'd2;
    end else begin
      elapsed <= elapsed + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_done <= 1'b0;
      search_cycles <= 16'd0;
    end else begin
      search_done <= finishing;
      if (finishing) begin
        search_cycles <= 16'(elapsed) + 16'd1;
      end
    end
  end

  assign enable_next = search_soon || search_start || running || energy_busy || search_done
                     || lag_soon || lag_req;

endmodule
