// Replica bank: the four carriers' pilot generators and the rules that feed them.
// Loads, search slips and filter slips are held pending and committed by the carrier-0 sample
// of the next eligible word, with the same rules and in the same word as the wipe-off. Each
// generator steps when its own carrier's sample enters N1, and its chips travel beside the
// sample to stage W. The snapshot read port is combinational.

module replica_bank #(
  parameter int LAGS = 48
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         s_valid,
  input  logic         s_valid_next,
  input  logic [1:0]   s_carrier,
  input  logic [9:0]   s_word,
  input  logic         s_parity,

  input  logic         load_soon,
  input  logic         load_valid,
  input  logic [79:0]  load_delay,
  input  logic         discard,

  input  logic         slip_soon,
  input  logic         slip_valid,
  input  logic [27:0]  slip_delta,

  input  logic         wb_soon,
  input  logic         wb_valid,
  input  logic [15:0]  wb_slip,

  // per carrier {join, FB2, FB1}, {OUT2, OUT1}, {S2, S1} and L
  input  logic [115:0] taps,
  input  logic [111:0] outs,
  input  logic [111:0] starts,
  input  logic [79:0]  lengths,

  output logic         c_early,
  output logic         c_prompt,
  output logic         c_late,

  input  logic [1:0]   snap_carrier,
  input  logic         snap_parity,
  output logic [13:0]  snap_sr1,
  output logic [13:0]  snap_sr2,
  output logic [20:0]  snap_count,
  output logic         snap_stopped,

  output logic         enable_next
);

  // The search's first lane needs the state LAGS/2 - 1 chips ahead of the block's first word.
  localparam logic [9:0] SNAP_WORD = 10'(1024 - LAGS / 2 + 1);

  logic         load_pending_q;
  logic [79:0]  load_delay_q;
  logic         slip_pending_q;
  logic [27:0]  slip_delta_q;
  logic         wb_pending_q;
  logic [15:0]  wb_slip_q;
  logic         word_load_q;

  logic         first_sample;
  logic         word_zero;
  logic         wb_eligible;
  logic         load_offered;
  logic         slip_offered;
  logic         wb_offered;
  logic         search_commit;
  logic         filter_commit;
  logic [27:0]  search_slips;
  logic [15:0]  filter_slips;
  logic         snapshot;

  logic [3:0]   chip_early;
  logic [3:0]   chip_prompt;
  logic [3:0]   chip_late;
  logic [13:0]  carrier_sr1 [4];
  logic [13:0]  carrier_sr2 [4];
  logic [20:0]  carrier_count [4];
  logic [3:0]   carrier_stopped;

  logic         n1_valid;
  logic         n2_valid;
  logic [2:0]   n1_chips;
  logic [2:0]   n2_chips;
  logic [2:0]   n3_chips;
  logic [2:0]   w_chips;

  // pending load and slips

  assign first_sample = s_valid & (s_carrier == 2'd0);
  assign word_zero = s_word == 10'd0;
  assign wb_eligible = |s_word[9:6];
  assign load_offered = load_valid | load_pending_q;
  assign slip_offered = slip_valid | slip_pending_q;
  assign wb_offered = wb_valid | wb_pending_q;

  // A load in the same word wins and the slip is dropped.
  assign search_commit = first_sample & word_zero & slip_offered & ~load_offered;
  assign filter_commit = first_sample & wb_eligible & wb_offered & ~load_offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending_q <= 1'b0;
      slip_pending_q <= 1'b0;
      wb_pending_q <= 1'b0;
      word_load_q <= 1'b0;
    end else begin
      load_pending_q <= ~discard & load_offered & ~first_sample;
      slip_pending_q <= ~discard & slip_offered & ~(first_sample & word_zero);
      wb_pending_q <= ~discard & wb_offered & ~(first_sample & wb_eligible);
      if (first_sample) begin
        word_load_q <= load_offered;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_delay_q <= load_delay;
    end
    if (slip_valid) begin
      slip_delta_q <= slip_delta;
    end
    if (wb_valid) begin
      wb_slip_q <= wb_slip;
    end
  end

  // Every carrier takes its slip at the carrier-0 edge, so all slip values bypass the
  // pending registers in the cycle they are posted.
  assign search_slips = slip_valid ? slip_delta : slip_delta_q;
  assign filter_slips = wb_valid ? wb_slip : wb_slip_q;
  assign snapshot = s_word == SNAP_WORD;

  // generators

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_carrier
    logic        advance;
    logic        load;
    logic [19:0] delay;
    logic [6:0]  slip_value;

    assign advance = s_valid & (s_carrier == carrier);

    // Carrier 0 takes the load in the cycle it may be posted, the others from the register.
    if (carrier == 0) begin : g_first
      assign load = load_offered;
      assign delay = load_valid ? load_delay[19:0] : load_delay_q[19:0];
    end else begin : g_later
      assign load = word_load_q;
      assign delay = load_delay_q[20 * carrier +: 20];
    end

    assign slip_value = search_commit ? search_slips[7 * carrier +: 7] : 7'(signed'(filter_slips[4 * carrier +: 4]));

    replica_lfsr u_lfsr (
      .clk             (clk),
      .rst             (rst),
      .feedback1       (taps[29 * carrier +: 14]),
      .feedback2       (taps[29 * carrier + 14 +: 14]),
      .join_registers  (taps[29 * carrier + 28]),
      .output1         (outs[28 * carrier +: 14]),
      .output2         (outs[28 * carrier + 14 +: 14]),
      .start1          (starts[28 * carrier +: 14]),
      .start2          (starts[28 * carrier + 14 +: 14]),
      .length          (lengths[20 * carrier +: 20]),
      .advance         (advance),
      .load            (load),
      .load_delay      (delay),
      .slip_load       (search_commit | filter_commit),
      .slip_value      (slip_value),
      .snapshot        (advance & snapshot),
      .snapshot_parity (~s_parity),
      .chip_early      (chip_early[carrier]),
      .chip_prompt     (chip_prompt[carrier]),
      .chip_late       (chip_late[carrier]),
      .snap_parity     (snap_parity),
      .snap_sr1        (carrier_sr1[carrier]),
      .snap_sr2        (carrier_sr2[carrier]),
      .snap_count      (carrier_count[carrier]),
      .snap_stopped    (carrier_stopped[carrier])
    );
  end

  assign snap_sr1 = carrier_sr1[snap_carrier];
  assign snap_sr2 = carrier_sr2[snap_carrier];
  assign snap_count = carrier_count[snap_carrier];
  assign snap_stopped = carrier_stopped[snap_carrier];

  // chips from N1 to W

  always_ff @(posedge clk) begin
    if (rst) begin
      n1_valid <= 1'b0;
      n2_valid <= 1'b0;
    end else begin
      n1_valid <= s_valid;
      n2_valid <= n1_valid;
    end
  end

  always_ff @(posedge clk) begin
    n1_chips <= {chip_early[s_carrier], chip_prompt[s_carrier], chip_late[s_carrier]};
    n2_chips <= n1_chips;
    n3_chips <= n2_chips;
    w_chips <= n3_chips;
  end

  assign c_early = w_chips[2];
  assign c_prompt = w_chips[1];
  assign c_late = w_chips[0];

  // Every sample has a neighbour in its word, so s_valid_next and n1_valid also cover the
  // N2 edge of a sample.
  assign enable_next = s_valid_next | n1_valid | n2_valid
                     | load_soon | load_valid | load_pending_q
                     | slip_soon | slip_valid | slip_pending_q
                     | wb_soon | wb_valid | wb_pending_q;

endmodule
