// Scan clock gate model

// The Liberty models leave out this cell, because its Liberty gives no function for it.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  // Latch the enable while the clock is low
  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
