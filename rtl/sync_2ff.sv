// Two-flop bit synchronizer

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage1_n_unused;
  logic stage2_n_unused;

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (stage1),
    .Q_N     (stage1_n_unused)
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage1),
    .Q       (q),
    .Q_N     (stage2_n_unused)
  );

endmodule
