// Tile control: the add-compare-select pass never issues before the subset metrics are written

module tile_ctrl_metrics (
  input logic        clk,
  input logic        rst_n,
  input logic        load_valid,
  input logic        load_start,
  input logic        load_last,
  input logic [7:0]  load_addr,
  input logic [47:0] load_word,
  input logic        start_valid,
  input logic [3:0]  slot_free,
  input logic        reslice_request,
  input logic [7:0]  reslice_address,
  input logic        reslice_done
);

  logic             load_ready;
  logic [1:0]       symbol_men;
  logic [1:0]       symbol_wen;
  logic [1:0]       symbol_ren;
  logic [1:0][7:0]  symbol_addr;
  logic [47:0]      symbol_din;
  logic             active_buffer;
  logic             symbol_load;
  logic             symbol_erase;
  logic             metrics_enable;
  logic             step_end;
  logic             issue;
  logic [2:0]       group;
  logic             half;
  logic             phase_b;
  logic             first_step;
  logic             second_step;
  logic             block0;
  logic             search;
  logic [7:0]       address;
  logic             trace_start;
  logic [1:0]       slot;
  logic             busy;

  tcm_tile_ctrl #(.ACS_WIDTH(4)) u_dut (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Metric writes since the reset
  // The subset-metric unit loads its outputs on exactly this condition, and
  // its reset stage releases in the same cycle as the control's.
  logic metrics_written;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      metrics_written <= 1'b0;
    else if (metrics_enable && step_end)
      metrics_written <= 1'b1;

  always_comb
    written_before_issue : assert (!issue || metrics_written);

endmodule
