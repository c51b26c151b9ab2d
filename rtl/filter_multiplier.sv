`default_nettype none

// Signed 16 x 24 multiplier over three stages: four 6-bit digit products, two pair sums, the total

module filter_multiplier (
  input  logic               clk,
  input  logic signed [15:0] gain,
  input  logic signed [23:0] operand,
  output logic signed [39:0] product
);

  logic signed [21:0] digit_q [4];
  logic signed [27:0] pair_low_q;
  logic signed [27:0] pair_high_q;

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 3; digit++) begin
      digit_q[digit] <= 22'(gain) * 22'(signed'({1'b0, operand[6 * digit +: 6]}));
    end
    digit_q[3] <= 22'(gain) * 22'(signed'(operand[23:18]));
    pair_low_q <= 28'(digit_q[0]) + (28'(digit_q[1]) <<< 6);
    pair_high_q <= 28'(digit_q[2]) + (28'(digit_q[3]) <<< 6);
    product <= 40'(pair_low_q) + (40'(pair_high_q) <<< 12);
  end

endmodule

`default_nettype wire
