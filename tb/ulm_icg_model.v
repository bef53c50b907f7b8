// Clock gate model for Icarus, used in place of the kit's ICG cells
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg open;

  // The enable is latched while CLK is low, so a glitch on ENA or SE in the high phase never
  // reaches GCLK. We do not use the kit model because Icarus rejects its edge-sensitive
  // ifnone path.
  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule
