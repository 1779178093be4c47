// Reset synchronizer: asynchronous assert, release after two clock edges

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Test bypass
  // A library cell, so that synthesis cannot merge it with the bypass of the
  // stage upstream, and holding test_mode low cuts rst_n off in function.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
