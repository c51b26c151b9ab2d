// Simulation model of the fakeram7_128x64 macro, from its LEF and Liberty pin lists
//
// The Liberty gives a memory_read on addr_in and a clock-to-output arc from clk, and says nothing
// of rd_out at a write or without an access. So read data is defined only after an edge with
// ce_in high and we_in low. After any other edge it is undefined: unknown in a four-state
// simulator and new random bits in a two-state one, where an unknown constant would read as a
// fixed value. The kit's fakeram models return the old word at a write; we make it undefined
// instead, so that nothing can lean on what a real macro might show there.

module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:127];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom} ^ {64{1'bx}};
    end
  end

endmodule
