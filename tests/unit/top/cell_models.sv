// Behavioural models of the kit cells inside the wrappers, for Verilator.

module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
  assign Q_N = !Q;
endmodule

module sg13g2_and2_1 (
  output logic X,
  input  logic A,
  input  logic B
);
  assign X = A & B;
endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
