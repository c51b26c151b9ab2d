// Simulation model of the fakeregfile_64x64 macro, from its LEF and Liberty pin lists
//
// The Liberty gives a memory_read on raddr_in and a clock-to-output arc from rclk, and says
// nothing of rdata_out without a read. So read data is defined only after an rclk edge with
// ren_in high, as in the kit's fakeram models, where a cycle without an access makes the
// output unknown. After any other edge it is undefined: unknown in a four-state simulator and
// new random bits in a two-state one, where an unknown constant would read as a fixed value.

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // A read and a write of the same address at the same edge return the old word, because both
  // sample the array before either updates it.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {$urandom, $urandom} ^ {64{1'bx}};
    end
  end

  // A mask bit of 1 writes that data bit.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

endmodule
