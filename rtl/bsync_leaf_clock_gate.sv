// Leaf clock gate: an ICG cell below a region gate that passes an edge only when its flops or
// memory take one

module bsync_leaf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // The enable is the same one that the flops or the macro behind the gate use at that edge,
  // so the gate needs no register of its own. It hangs on the region tree beside its sinks,
  // so the enable has the cycle of any flop in the region.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
