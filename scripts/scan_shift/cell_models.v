// Models of kit cells that the Liberty import leaves out, written from their Liberty functions

// Clock gate with test enable: the enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
