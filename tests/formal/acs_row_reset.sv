// ACS metric rows: each row leaves reset through its own stage, or with rst_n in test mode

module acs_row_reset
  import tcm_code_pkg::*;
#(
  parameter bit TEST_MODE = 1'b0
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input logic                        issue,
  input logic [2:0]                  group,
  input logic                        half,
  input logic                        phase_b,
  input logic                        first_step,
  input logic                        second_step,
  input logic                        block0,
  input logic                        search,
  input logic [7:0]                  address,
  input logic [15:0][BranchBits-1:0] branch_metric
);

  logic        test_mode;
  logic [3:0]  decision_write;
  logic [7:0]  decision_address;
  logic [47:0] decision_data;
  logic [5:0]  start_state;
  logic        start_valid;

  assign test_mode = TEST_MODE;

  tcm_acs #(.ACS_WIDTH(4)) u_dut (.*);

  // Start in reset, scan_en low in function
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (!test_mode)
      assume (!scan_en);
  end

  // Clock edges since the release, up to two
  logic [1:0] edges;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      edges <= '0;
    else if (edges != 2'd2)
      edges <= edges + 2'd1;

  // Row resets
  logic [7:0] row_rst_n;

  assign row_rst_n = {u_dut.g_row[7].row_rst_n, u_dut.g_row[6].row_rst_n, u_dut.g_row[5].row_rst_n,
                      u_dut.g_row[4].row_rst_n, u_dut.g_row[3].row_rst_n, u_dut.g_row[2].row_rst_n,
                      u_dut.g_row[1].row_rst_n, u_dut.g_row[0].row_rst_n};

  always_comb
    if (test_mode)
      rows_follow_rst_n : assert (row_rst_n == {8{rst_n}});
    else
      rows_released_by_stage : assert (row_rst_n == {8{rst_n && edges == 2'd2}});

endmodule
