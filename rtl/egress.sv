// East register stages E1 and E2 of the samples-out path

module egress (
  input  logic       clk,
  input  logic       rst,

  input  logic       d_valid,
  input  logic       d_valid_next,
  input  logic [1:0] d_carrier,
  input  logic [9:0] d_i,
  input  logic [9:0] d_q,

  output logic       dmd_valid,
  output logic [1:0] dmd_carrier,
  output logic [9:0] dmd_i,
  output logic [9:0] dmd_q,

  output logic       enable_next
);

  logic       e1_valid_q;
  logic [1:0] e1_carrier_q;
  logic [9:0] e1_i_q;
  logic [9:0] e1_q_q;
  logic       e2_valid_q;
  logic [1:0] e2_carrier_q;
  logic [9:0] e2_i_q;
  logic [9:0] e2_q_q;

  // The fields load only with a sample and reset to 0, so the ports are never unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid_q <= 1'b0;
      e1_carrier_q <= '0;
      e1_i_q <= '0;
      e1_q_q <= '0;
    end else begin
      e1_valid_q <= d_valid;
      if (d_valid) begin
        e1_carrier_q <= d_carrier;
        e1_i_q <= d_i;
        e1_q_q <= d_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid_q <= 1'b0;
      e2_carrier_q <= '0;
      e2_i_q <= '0;
      e2_q_q <= '0;
    end else begin
      e2_valid_q <= e1_valid_q;
      if (e1_valid_q) begin
        e2_carrier_q <= e1_carrier_q;
        e2_i_q <= e1_i_q;
        e2_q_q <= e1_q_q;
      end
    end
  end

  assign dmd_valid = e2_valid_q;
  assign dmd_carrier = e2_carrier_q;
  assign dmd_i = e2_i_q;
  assign dmd_q = e2_q_q;

  assign enable_next = d_valid_next | d_valid | e1_valid_q;

endmodule
