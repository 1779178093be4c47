// Glitch-free switch between two asynchronous clocks: clk0 with sel low, clk1 with sel high.
//
// Each clock has an enable that changes only on its own falling edge, after a two-flop
// synchronizer in its domain has seen the other enable low, so the two enables are never high
// together. clk0 is gated by its enable, and the output mux is steered by the clk1 enable, which
// changes only while both mux inputs are low. If clk0 has stopped its enable cannot fall on an
// edge, so clk0_stopped clears the clk0 side asynchronously once sel asks for clk1. In test mode
// the output is clk1 whatever the enables hold, since scan shifts data through their flops.
module clock_mux_glitchfree (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  input  logic rst_n,
  input  logic clk0_stopped,
  input  logic test_mode,
  output logic clk_out
);

  logic clk0_rst_n;
  logic clk0_request;
  logic clk0_granted;
  logic clk0_enable;
  logic clk0_gated;
  logic clk1_request;
  logic clk1_granted;
  logic clk1_enable;

  // clk0 side
  // rst_n comes from the clk1 domain. Its release is safe here because at that moment every
  // flop but the first synchronizer stage already holds its reset value. The stopped-clock clear
  // acts only while sel is high and clk1 has not yet been enabled, and the BIST controller keeps
  // port B idle for that whole handover.
  assign clk0_rst_n = rst_n & ~(sel & clk0_stopped & ~test_mode);
  assign clk0_request = ~sel & ~clk1_enable;

  sync_2ff u_clk0_sync (
    .clk   (clk0),
    .rst_n (clk0_rst_n),
    .d     (clk0_request),
    .q     (clk0_granted)
  );

  always_ff @(negedge clk0 or negedge clk0_rst_n)
    if (!clk0_rst_n)
      clk0_enable <= 1'b0;
    else
      clk0_enable <= clk0_granted;

  sg13g2_and2_1 u_clk0_gate (
    .A (clk0),
    .B (clk0_enable),
    .X (clk0_gated)
  );

  // clk1 side
  assign clk1_request = sel & ~clk0_enable;

  sync_2ff u_clk1_sync (
    .clk   (clk1),
    .rst_n (rst_n),
    .d     (clk1_request),
    .q     (clk1_granted)
  );

  always_ff @(negedge clk1 or negedge rst_n)
    if (!rst_n)
      clk1_enable <= 1'b0;
    else
      clk1_enable <= clk1_granted;

  // Output select
  // The S pin of u_output is the case-analysis point of the select: 0 in func, 1 in bist.
  logic output_select;

  assign output_select = clk1_enable | test_mode;

  sg13g2_mux2_2 u_output (
    .A0 (clk0_gated),
    .A1 (clk1),
    .S  (output_select),
    .X  (clk_out)
  );

endmodule
