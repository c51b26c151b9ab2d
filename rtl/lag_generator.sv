// Search replica generator, restarted from a replica snapshot

module lag_generator (
  input  wire        clk,
  input  wire        load,
  input  wire        step,

  // snapshot
  input  wire [13:0] snap_sr1,
  input  wire [13:0] snap_sr2,
  input  wire [20:0] snap_count,
  input  wire        snap_stopped,

  // carrier configuration
  input  wire [13:0] feedback1,
  input  wire [13:0] feedback2,
  input  wire        joined,
  input  wire [13:0] output1,
  input  wire [13:0] output2,
  input  wire [13:0] start1,
  input  wire [13:0] start2,
  input  wire [19:0] length,

  output logic       chip
);

  logic [13:0] sr1;
  logic [13:0] sr2;
  logic [20:0] count;
  logic        stopped;

  logic [13:0] next_sr1;
  logic [13:0] next_sr2;
  logic        state_chip;
  logic [20:0] next_count;
  logic        negative;
  logic        wrap;

  // Only one step per cycle is needed here, so the second-step outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  replica_step u_step (
    .sr1            (sr1),
    .sr2            (sr2),
    .feedback1      (feedback1),
    .feedback2      (feedback2),
    .join_registers (joined),
    .output1        (output1),
    .output2        (output2),
    .one_sr1        (next_sr1),
    .one_sr2        (next_sr2),
    .two_sr1        (),
    .two_sr2        (),
    .chip           (state_chip),
    .chip_one       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The count is the position while it is negative, so the chip is 0 there.
  assign negative = count[20];
  assign chip = !stopped && !negative && state_chip;

  assign next_count = count + 21'd1;
  assign wrap = next_count == {1'b0, length};

  always_ff @(posedge clk) begin
    if (load) begin
      sr1 <= snap_sr1;
      sr2 <= snap_sr2;
      count <= snap_count;
      stopped <= snap_stopped;
    end else if (step && !stopped) begin
      if (negative) begin
        count <= next_count;
        if (&count) begin
          sr1 <= start1;
          sr2 <= start2;
        end
      end else if (wrap) begin
        count <= 21'd0;
        sr1 <= start1;
        sr2 <= start2;
      end else begin
        count <= next_count;
        sr1 <= next_sr1;
        sr2 <= next_sr2;
      end
    end
  end

endmodule
