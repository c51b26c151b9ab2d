// Capture memory: one 256x128 macro and its read data register

module bsync_mem_capture (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         read_q;
  logic [127:0] read_data_q;
  logic         macro_clock;

  // The macro is clocked only on an access.
  bsync_leaf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_ram (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The macro output is valid only in the cycle after a read, so it is captured then and held.
  always_ff @(posedge clk) begin
    read_q <= enable & ~write;
    if (read_q) begin
      read_data_q <= macro_data;
    end
  end

  assign read_data = read_data_q;

endmodule
