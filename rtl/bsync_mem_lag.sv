// Lag memory: one two-port 64x64 register file and its read data register

module bsync_mem_lag (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        read_q;
  logic [63:0] read_data_q;
  logic        read_clock;
  logic        write_clock;

  // Each port is clocked only on its own access.
  bsync_leaf_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  bsync_leaf_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // Both ports run on the same region clock. A read and a write of one address at the same
  // edge return the old word.
  fakeregfile_64x64 u_ram (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_q <= read_enable;
    if (read_q) begin
      read_data_q <= macro_data;
    end
  end

  assign read_data = read_data_q;

endmodule
