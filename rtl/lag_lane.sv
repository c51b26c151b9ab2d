// One lag of the search: replica stage, shadow stage, accumulators and unload stage

module lag_lane (
  input  wire        clk,

  // group copies of the replayed sample
  input  wire        clear,
  input  wire [7:0]  sample_i,
  input  wire [7:0]  sample_q,

  // replica shift and its shadow
  input  wire        replica_load,
  input  wire        replica_in,
  output logic       replica,
  input  wire        shadow_in,
  output logic       shadow,

  // unload chain, towards lag 0
  input  wire [19:0] chain_i_in,
  input  wire [19:0] chain_q_in,
  output logic [19:0] chain_i,
  output logic [19:0] chain_q
);

  logic [19:0] sum_i;
  logic [19:0] sum_q;
  logic [19:0] addend_i;
  logic [19:0] addend_q;
  logic [19:0] feedback_i;
  logic [19:0] feedback_q;
  // Bit 0 of each total is only the carry-in position.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] total_i;
  logic [20:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // replica stages
  always_ff @(posedge clk) begin
    shadow <= shadow_in;
    replica <= replica_load ? shadow : replica_in;
  end

  // A chip of 1 negates the sample: invert here and carry in below.
  assign addend_i = {{12{sample_i[7]}}, sample_i} ^ {20{replica}};
  assign addend_q = {{12{sample_q[7]}}, sample_q} ^ {20{replica}};

  // The clear replaces the old sum by zero, so the first sample of a carrier starts the sum.
  assign feedback_i = clear ? 20'd0 : sum_i;
  assign feedback_q = clear ? 20'd0 : sum_q;

  // The extra low bit carries the chip in as the +1 of the negation.
  assign total_i = {feedback_i, 1'b1} + {addend_i, replica};
  assign total_q = {feedback_q, 1'b1} + {addend_q, replica};

  always_ff @(posedge clk) begin
    sum_i <= total_i[20:1];
    sum_q <= total_q[20:1];
  end

  // The chain takes the finished sums at the clear of the next carrier.
  always_ff @(posedge clk) begin
    chain_i <= clear ? sum_i : chain_i_in;
    chain_q <= clear ? sum_q : chain_q_in;
  end

endmodule
