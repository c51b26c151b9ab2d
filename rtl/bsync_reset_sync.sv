// Reset synchronizer with an active-low asynchronous input and an active-high output

module bsync_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic clear_n;
  logic meta_q;
  logic sync_q;

  // Shift mode holds both flops and the output released, so scan never resets a domain.
  assign clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst = ~sync_q & ~test_mode;

endmodule
