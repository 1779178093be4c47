// Subset metrics after a reset: every output reads 0 until it is first written

module bmu_reset
  import tcm_code_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  rate,
  input logic        symbol_load,
  input logic        symbol_erase,
  input logic [47:0] symbol,
  input logic        metrics_enable,
  input logic        step_end
);

  logic                          scan_en;
  logic [15:0][BranchBits-1:0]   branch_metric;
  logic [3:0][3:0][PairBits-1:0] pair_metric;
  logic [3:0][3:0]               far_point;

  assign scan_en = 1'b0;

  tcm_bmu u_dut (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Writes since the reset
  logic metrics_written;
  logic pairs_written;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      metrics_written <= 1'b0;
      pairs_written <= 1'b0;
    end else begin
      if (metrics_enable && step_end)
        metrics_written <= 1'b1;
      if (symbol_load || symbol_erase)
        pairs_written <= 1'b1;
    end

  // Cleared outputs
  always_comb begin
    metrics_clear : assert (metrics_written || branch_metric == '0);
    pairs_clear : assert (pairs_written || (pair_metric == '0 && far_point == '0));
  end

endmodule
