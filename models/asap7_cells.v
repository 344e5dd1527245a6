module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  wire enable;
  reg  enable_latched;

  assign enable = ENA | SE;

  // An unknown CLK keeps the latch only where the enable agrees with it,
  // as the kit's latch does.
  always @(CLK or enable)
    if (CLK === 1'b0)
      enable_latched <= enable;
    else if (CLK !== 1'b1 && enable_latched !== enable)
      enable_latched <= 1'bx;

  assign GCLK = CLK & enable_latched;

endmodule

module INVx2_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
