// Tracking correlators: early, prompt and late sums of I and Q for each carrier.
// One set of six adders serves the carrier of the stage-W sample. Word 0 starts a new sum,
// and the last sample of a block moves all 24 sums into the dump registers at the same edge.

module track_corr (
  input  logic        clk,
  input  logic        rst,

  input  logic        w_valid,
  input  logic        w_valid_next,
  input  logic [1:0]  w_carrier,
  input  logic [9:0]  w_word,
  input  logic        w_parity,
  input  logic [7:0]  w_i,
  input  logic [7:0]  w_q,
  input  logic        c_early,
  input  logic        c_prompt,
  input  logic        c_late,

  output logic        dump_valid,
  output logic        dump_parity,
  output logic [79:0] dump_ei,
  output logic [79:0] dump_eq,
  output logic [79:0] dump_pi,
  output logic [79:0] dump_pq,
  output logic [79:0] dump_li,
  output logic [79:0] dump_lq,

  output logic        enable_next
);

  // correlators in the order EI, EQ, PI, PQ, LI, LQ
  localparam int SUMS = 6;

  logic [19:0] sum_q [SUMS][4];
  logic [19:0] dump_q [SUMS][4];
  logic [19:0] sum_next [SUMS];
  logic        dump_valid_q;
  logic        dump_parity_q;
  logic        last_sample;

  for (genvar index = 0; index < SUMS; index++) begin : g_sum
    logic [7:0]  sample;
    logic        chip;
    logic [19:0] base;

    assign sample = (index % 2 == 0) ? w_i : w_q;
    assign chip = (index < 2) ? c_early : (index < 4) ? c_prompt : c_late;

    // A chip of 1 negates the sample: invert here and add the chip as the carry.
    assign base = (w_word == 10'd0) ? 20'd0 : sum_q[index][w_carrier];
    assign sum_next[index] = base + ({{12{sample[7]}}, sample} ^ {20{chip}}) + {19'd0, chip};
  end

  assign last_sample = w_valid && w_carrier == 2'd3 && w_word == 10'd1023;

  always_ff @(posedge clk) begin
    if (w_valid) begin
      for (int index = 0; index < SUMS; index++) begin
        sum_q[index][w_carrier] <= sum_next[index];
      end
    end
  end

  // Carriers 0 to 2 finished their block in the three cycles before.
  always_ff @(posedge clk) begin
    if (last_sample) begin
      for (int index = 0; index < SUMS; index++) begin
        for (int carrier = 0; carrier < 3; carrier++) begin
          dump_q[index][carrier] <= sum_q[index][carrier];
        end
        dump_q[index][3] <= sum_next[index];
      end
      dump_parity_q <= w_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_valid_q <= 1'b0;
    end else begin
      dump_valid_q <= last_sample;
    end
  end

  assign dump_valid = dump_valid_q;
  assign dump_parity = dump_parity_q;
  assign dump_ei = {dump_q[0][3], dump_q[0][2], dump_q[0][1], dump_q[0][0]};
  assign dump_eq = {dump_q[1][3], dump_q[1][2], dump_q[1][1], dump_q[1][0]};
  assign dump_pi = {dump_q[2][3], dump_q[2][2], dump_q[2][1], dump_q[2][0]};
  assign dump_pq = {dump_q[3][3], dump_q[3][2], dump_q[3][1], dump_q[3][0]};
  assign dump_li = {dump_q[4][3], dump_q[4][2], dump_q[4][1], dump_q[4][0]};
  assign dump_lq = {dump_q[5][3], dump_q[5][2], dump_q[5][1], dump_q[5][0]};

  // The accumulate edge is opened a cycle ahead from w_valid_next, and w_valid opens the
  // edge that clears dump_valid.
  assign enable_next = w_valid_next | w_valid;

endmodule
