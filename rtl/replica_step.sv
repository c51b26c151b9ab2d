// One and two steps of a pilot code generator, with the chips before and after one step

module replica_step (
  input  logic [13:0] sr1,
  input  logic [13:0] sr2,
  input  logic [13:0] feedback1,
  input  logic [13:0] feedback2,
  input  logic        join_registers,
  input  logic [13:0] output1,
  input  logic [13:0] output2,

  output logic [13:0] one_sr1,
  output logic [13:0] one_sr2,
  output logic [13:0] two_sr1,
  output logic [13:0] two_sr2,
  output logic        chip,
  output logic        chip_one
);

  logic feedback_bit1;
  logic feedback_bit2;
  logic one_feedback_bit1;
  logic one_feedback_bit2;

  // first step
  assign feedback_bit1 = ^(sr1 & feedback1);
  assign feedback_bit2 = ^(sr2 & feedback2);
  assign one_sr1 = {sr1[12:0], join_registers ? feedback_bit1 ^ feedback_bit2 : feedback_bit1};
  assign one_sr2 = {sr2[12:0], join_registers ? sr1[13] : feedback_bit2};

  // second step
  assign one_feedback_bit1 = ^(one_sr1 & feedback1);
  assign one_feedback_bit2 = ^(one_sr2 & feedback2);
  assign two_sr1 = {one_sr1[12:0], join_registers ? one_feedback_bit1 ^ one_feedback_bit2 : one_feedback_bit1};
  assign two_sr2 = {one_sr2[12:0], join_registers ? one_sr1[13] : one_feedback_bit2};

  // chips
  assign chip = ^(sr1 & output1) ^ ^(sr2 & output2);
  assign chip_one = ^(one_sr1 & output1) ^ ^(one_sr2 & output2);

endmodule
