// Region clock gate: enable register on the ungated branch and an ICG cell

module bsync_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_q;

  // Reset opens the gate, so every flop behind it sees the synchronous reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable_next;
    end
  end

  // The reset opens the gate at once as well, so a reset asserted while the region is idle
  // acts at its first edge, as at every other flop, and not one edge later.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable_q | rst),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
