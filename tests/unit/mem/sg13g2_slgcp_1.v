// Bench model of the kit clock gate, from the statetable and GCLK function of its Liberty cell

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg int_GATE;

  always @(CLK or GATE or SCE)
    if (!CLK)
      int_GATE = GATE | SCE;

  assign GCLK = CLK & int_GATE;
endmodule
