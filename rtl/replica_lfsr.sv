// Pilot generator of one carrier, stepped once per word of its carrier.
// The position counts up through the negative delay with chip 0, loads the start state at
// position 0 and restarts the code after L steps. A slip turns the next words into hold or
// double words. Early, prompt and late chips are those of positions p + 1, p and p - 1 of the
// word that advances, and two snapshots, one per block parity, keep the state for the search.

module replica_lfsr (
  input  logic        clk,
  input  logic        rst,

  // configuration
  input  logic [13:0] feedback1,
  input  logic [13:0] feedback2,
  input  logic        join_registers,
  input  logic [13:0] output1,
  input  logic [13:0] output2,
  input  logic [13:0] start1,
  input  logic [13:0] start2,
  input  logic [19:0] length,

  // word of this carrier entering N1
  input  logic        advance,
  input  logic        load,
  input  logic [19:0] load_delay,
  input  logic        slip_load,
  input  logic [6:0]  slip_value,
  input  logic        snapshot,
  input  logic        snapshot_parity,

  output logic        chip_early,
  output logic        chip_prompt,
  output logic        chip_late,

  // snapshot read
  input  logic        snap_parity,
  output logic [13:0] snap_sr1,
  output logic [13:0] snap_sr2,
  output logic [20:0] snap_count,
  output logic        snap_stopped
);

  logic [13:0] sr1_q;
  logic [13:0] sr2_q;
  logic [20:0] position_q;
  logic        late_q;
  logic        stopped_q;
  logic [6:0]  slip_left_q;
  logic        slip_hold_q;

  logic [13:0] one_sr1;
  logic [13:0] one_sr2;
  logic [13:0] two_sr1;
  logic [13:0] two_sr2;
  logic        state_chip;
  logic        state_chip_one;
  logic [13:0] start_one_sr1;
  logic [13:0] start_one_sr2;
  logic        start_chip;
  logic        start_chip_one;

  logic        negative;
  logic [20:0] position_one;
  logic [20:0] position_two;
  logic [20:0] wrap_target;
  logic        end_one;
  logic        end_two;
  logic        run_early;
  logic        run_prompt;

  logic        delay_zero;
  logic        delay_one;
  logic        load_early;
  logic        load_prompt;
  logic [20:0] load_position;
  logic [20:0] loaded_position;

  logic [6:0]  slip_magnitude;
  logic [6:0]  slip_left;
  logic        slip_hold;
  logic        slipping;

  logic [20:0] next_position;
  logic [13:0] next_sr1;
  logic [13:0] next_sr2;
  logic        next_late;

  logic [13:0] snap_sr1_q [2];
  logic [13:0] snap_sr2_q [2];
  logic [20:0] snap_count_q [2];
  logic        snap_stopped_q [2];

  // steps of the state and of the start state
  replica_step u_step_state (
    .sr1            (sr1_q),
    .sr2            (sr2_q),
    .feedback1      (feedback1),
    .feedback2      (feedback2),
    .join_registers (join_registers),
    .output1        (output1),
    .output2        (output2),
    .one_sr1        (one_sr1),
    .one_sr2        (one_sr2),
    .two_sr1        (two_sr1),
    .two_sr2        (two_sr2),
    .chip           (state_chip),
    .chip_one       (state_chip_one)
  );

  // The start state never needs two steps.
  /* verilator lint_off PINCONNECTEMPTY */
  replica_step u_step_start (
    .sr1            (start1),
    .sr2            (start2),
    .feedback1      (feedback1),
    .feedback2      (feedback2),
    .join_registers (join_registers),
    .output1        (output1),
    .output2        (output2),
    .one_sr1        (start_one_sr1),
    .one_sr2        (start_one_sr2),
    .two_sr1        (),
    .two_sr2        (),
    .chip           (start_chip),
    .chip_one       (start_chip_one)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Running word. The next position is 0 when it reaches 0 from below or L from above.
  assign negative = position_q[20];
  assign position_one = position_q + 21'd1;
  assign position_two = position_q + 21'd2;
  assign wrap_target = negative ? 21'd0 : {1'b0, length};
  assign end_one = position_one == wrap_target;
  assign end_two = position_two == wrap_target;
  assign run_prompt = ~stopped_q & ~negative & state_chip;
  assign run_early = ~stopped_q & (end_one ? start_chip : ~negative & state_chip_one);

  // Loaded word at position -D
  assign delay_zero = load_delay == 20'd0;
  assign delay_one = load_delay == 20'd1;
  assign load_prompt = delay_zero & start_chip;
  assign load_early = delay_zero ? start_chip_one : delay_one & start_chip;
  assign load_position = 21'd0 - {1'b0, load_delay};
  assign loaded_position = 21'd1 - {1'b0, load_delay};

  assign chip_early = load ? load_early : run_early;
  assign chip_prompt = load ? load_prompt : run_prompt;
  assign chip_late = ~load & late_q;

  // slips
  assign slip_magnitude = slip_value[6] ? 7'd0 - slip_value : slip_value;
  assign slip_left = slip_load ? slip_magnitude : slip_left_q;
  assign slip_hold = slip_load ? ~slip_value[6] : slip_hold_q;
  assign slipping = slip_left != 7'd0;

  // next position: a hold word keeps it, a double word moves it by two
  always_comb begin
    next_position = position_one;
    next_sr1 = one_sr1;
    next_sr2 = one_sr2;
    next_late = run_prompt;
    if (slipping && slip_hold) begin
      next_position = position_q;
      next_sr1 = sr1_q;
      next_sr2 = sr2_q;
      next_late = late_q;
    end else if (slipping) begin
      next_late = run_early;
      if (end_two) begin
        next_position = 21'd0;
        next_sr1 = start1;
        next_sr2 = start2;
      end else if (end_one) begin
        next_position = 21'd1;
        next_sr1 = start_one_sr1;
        next_sr2 = start_one_sr2;
      end else begin
        next_position = position_two;
        next_sr1 = two_sr1;
        next_sr2 = two_sr2;
      end
    end else if (end_one) begin
      next_position = 21'd0;
      next_sr1 = start1;
      next_sr2 = start2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_q <= 1'b1;
      position_q <= '0;
      late_q <= 1'b0;
      slip_left_q <= '0;
      slip_hold_q <= 1'b0;
    end else if (advance && load) begin
      stopped_q <= 1'b0;
      position_q <= loaded_position;
      late_q <= load_prompt;
      slip_left_q <= '0;
    end else if (advance && !stopped_q) begin
      position_q <= next_position;
      late_q <= next_late;
      slip_left_q <= slip_left - {6'd0, slipping};
      slip_hold_q <= slip_hold;
    end else if (slip_load) begin
      slip_left_q <= slip_magnitude;
      slip_hold_q <= ~slip_value[6];
    end
  end

  // The state is only meaningful at positions 0 and up, so it needs no reset.
  always_ff @(posedge clk) begin
    if (advance && load) begin
      sr1_q <= delay_zero ? start_one_sr1 : start1;
      sr2_q <= delay_zero ? start_one_sr2 : start2;
    end else if (advance && !stopped_q) begin
      sr1_q <= next_sr1;
      sr2_q <= next_sr2;
    end
  end

  // snapshots, taken before the word's own step
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_stopped_q[0] <= 1'b1;
      snap_stopped_q[1] <= 1'b1;
    end else if (snapshot) begin
      snap_stopped_q[snapshot_parity] <= stopped_q & ~load;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      snap_sr1_q[snapshot_parity] <= load ? start1 : sr1_q;
      snap_sr2_q[snapshot_parity] <= load ? start2 : sr2_q;
      snap_count_q[snapshot_parity] <= load ? load_position : position_q;
    end
  end

  assign snap_sr1 = snap_sr1_q[snap_parity];
  assign snap_sr2 = snap_sr2_q[snap_parity];
  assign snap_count = snap_count_q[snap_parity];
  assign snap_stopped = snap_stopped_q[snap_parity];

endmodule
