// Behavioural models of the ASAP7 LVT cells that the RTL wrappers instantiate
// (the kit ships Verilog only for its RVT cells). Functions follow the cells' Liberty.

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Transparent while the clock is low, as the cell's internal latch.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx2_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
