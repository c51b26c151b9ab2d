// Test clock mux at a domain root

module bsync_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock_out
);

  logic functional;

  // Built from kit cells so that synthesis keeps one AND term per clock. A plain conditional
  // became an OA222 with a redundant term, and case analysis on test_mode then let both clocks
  // through in both modes.
  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (functional),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
