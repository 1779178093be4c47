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
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
