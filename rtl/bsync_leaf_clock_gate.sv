// Memory clock gate: an ICG cell that passes the region clock only on an access

module bsync_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // The enable is the macro's own access enable, which the macro samples at the same edge,
  // so the gate needs no register of its own. It sits at the leaf of the region tree, beside
  // the macro, so the enable has the cycle of any flop in the region.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
