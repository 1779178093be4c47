// Decoder tile: two symbol buffers, four decision banks and the block decoder
module tcm_tile
  import tcm_code_pkg::*;
#(
  parameter int ACS_WIDTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  rate,

  output logic        load_ready,
  input  logic        load_valid,
  input  logic        load_start,
  input  logic        load_last,
  input  logic [7:0]  load_addr,
  input  logic [47:0] load_word,

  input  logic [3:0]  slot_free,
  input  logic        out_grant,
  output logic        out_valid,
  output logic [1:0]  out_slot,
  output logic [5:0]  out_addr,
  output logic [31:0] out_data,
  output logic        out_last,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [5:0]  bist_fail,

  output logic        busy
);

  // Local datapath resets
  // Each unit takes the datapath reset through a stage of its own, placed
  // among its flops, so that no reset net spans the tile from one flop. All
  // stages release in the same cycle.
  logic ctrl_rst_n;

  reset_sync u_ctrl_rst (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctrl_rst_n)
  );

  logic bmu_rst_n;

  reset_sync u_bmu_rst (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bmu_rst_n)
  );

  logic acs_rst_n;

  reset_sync u_acs_rst (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (acs_rst_n)
  );

  logic traceback_rst_n;

  reset_sync u_traceback_rst (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (traceback_rst_n)
  );

  logic reslice_rst_n;

  reset_sync u_reslice_rst (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reslice_rst_n)
  );

  logic pack_rst_n;

  reset_sync u_pack_rst (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pack_rst_n)
  );

  // Rate copy
  // RATE takes writes only while CTRL.SOFT_RESET is set, and the datapath reset covers every
  // such write and the cycle after it. A copy loaded during the datapath reset therefore equals
  // RATE whenever the tile runs, and the long net from the register file ends at the copy.
  logic [1:0] tile_rate;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tile_rate <= 2'd3;
    else if (!dp_rst_n)
      tile_rate <= rate;


  // Symbol buffers
  logic [1:0]       symbol_men;
  logic [1:0]       symbol_wen;
  logic [1:0]       symbol_ren;
  logic [1:0][7:0]  symbol_addr;
  logic [47:0]      symbol_din;
  logic [1:0][47:0] symbol_dout;
  logic             active_buffer;

  sram_sp_256x48 u_symbuf0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (symbol_men[0]),
    .wen        (symbol_wen[0]),
    .ren        (symbol_ren[0]),
    .addr       (symbol_addr[0]),
    .din        (symbol_din),
    .dout       (symbol_dout[0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  sram_sp_256x48 u_symbuf1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (symbol_men[1]),
    .wen        (symbol_wen[1]),
    .ren        (symbol_ren[1]),
    .addr       (symbol_addr[1]),
    .din        (symbol_din),
    .dout       (symbol_dout[1]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  // Decision banks
  logic [3:0]       acs_write;
  logic [7:0]       acs_address;
  logic [47:0]      acs_data;
  logic [3:0]       trace_read;
  logic [7:0]       trace_address;
  logic             trace_active;
  logic [3:0][47:0] decision_dout;
  logic [7:0]       decision_addr;

  // The address mux selects by a register that changes only between the two passes.
  assign decision_addr = trace_active ? trace_address : acs_address;

  sram_sp_256x48 u_decbank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (acs_write[0] || trace_read[0]),
    .wen        (acs_write[0]),
    .ren        (trace_read[0]),
    .addr       (decision_addr),
    .din        (acs_data),
    .dout       (decision_dout[0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  sram_sp_256x48 u_decbank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (acs_write[1] || trace_read[1]),
    .wen        (acs_write[1]),
    .ren        (trace_read[1]),
    .addr       (decision_addr),
    .din        (acs_data),
    .dout       (decision_dout[1]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  sram_sp_256x48 u_decbank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (acs_write[2] || trace_read[2]),
    .wen        (acs_write[2]),
    .ren        (trace_read[2]),
    .addr       (decision_addr),
    .din        (acs_data),
    .dout       (decision_dout[2]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  sram_sp_256x48 u_decbank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (acs_write[3] || trace_read[3]),
    .wen        (acs_write[3]),
    .ren        (trace_read[3]),
    .addr       (decision_addr),
    .din        (acs_data),
    .dout       (decision_dout[3]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5])
  );

  // Control
  logic       symbol_load;
  logic       symbol_erase;
  logic       metrics_enable;
  logic       step_end;
  logic       issue;
  logic [2:0] group;
  logic       half;
  logic       phase_b;
  logic       first_step;
  logic       second_step;
  logic       block0;
  logic       search;
  logic [7:0] address;
  logic       start_valid;
  logic [5:0] start_state;
  logic       trace_start;
  logic [1:0] slot;
  logic       reslice_request;
  logic [7:0] reslice_address;
  logic       word_valid;
  logic       word_last;
  logic [10:0] word;
  logic       control_busy;
  logic       pack_busy;

  tcm_tile_ctrl #(
    .ACS_WIDTH(ACS_WIDTH)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (ctrl_rst_n),
    .load_ready     (load_ready),
    .load_valid     (load_valid),
    .load_start     (load_start),
    .load_last      (load_last),
    .load_addr      (load_addr),
    .load_word      (load_word),
    .symbol_men     (symbol_men),
    .symbol_wen     (symbol_wen),
    .symbol_ren     (symbol_ren),
    .symbol_addr    (symbol_addr),
    .symbol_din     (symbol_din),
    .active_buffer  (active_buffer),
    .symbol_load    (symbol_load),
    .symbol_erase   (symbol_erase),
    .metrics_enable (metrics_enable),
    .step_end       (step_end),
    .issue          (issue),
    .group          (group),
    .half           (half),
    .phase_b        (phase_b),
    .first_step     (first_step),
    .second_step    (second_step),
    .block0         (block0),
    .search         (search),
    .address        (address),
    .start_valid    (start_valid),
    .slot_free      (slot_free),
    .trace_start    (trace_start),
    .slot           (slot),
    .reslice_request(reslice_request),
    .reslice_address(reslice_address),
    .reslice_done   (word_last),
    .busy           (control_busy)
  );

  // Subset metrics
  logic [15:0][BranchBits-1:0]   branch_metric;
  logic [3:0][3:0][PairBits-1:0] pair_metric;
  logic [3:0][3:0]               far_point;

  tcm_bmu u_bmu (
    .clk           (clk),
    .rst_n         (bmu_rst_n),
    .scan_en       (scan_en),
    .rate          (tile_rate),
    .symbol_load   (symbol_load),
    .symbol_erase  (symbol_erase),
    .symbol        (symbol_dout[active_buffer]),
    .metrics_enable(metrics_enable),
    .step_end      (step_end),
    .branch_metric (branch_metric),
    .pair_metric   (pair_metric),
    .far_point     (far_point)
  );

  // Add-compare-select
  tcm_acs #(
    .ACS_WIDTH(ACS_WIDTH)
  ) u_acs (
    .clk             (clk),
    .rst_n           (acs_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .issue           (issue),
    .group           (group),
    .half            (half),
    .phase_b         (phase_b),
    .first_step      (first_step),
    .second_step     (second_step),
    .block0          (block0),
    .search          (search),
    .address         (address),
    .branch_metric   (branch_metric),
    .decision_write  (acs_write),
    .decision_address(acs_address),
    .decision_data   (acs_data),
    .start_state     (start_state),
    .start_valid     (start_valid)
  );

  // Traceback and reslicing
  logic       step_valid;
  logic       step_last;
  logic [7:0] step_address;
  logic [2:0] step_x;
  logic [3:0] step_z;

  tcm_traceback u_traceback (
    .clk          (clk),
    .rst_n        (traceback_rst_n),
    .start        (trace_start),
    .start_state  (start_state),
    .decision_word(decision_dout),
    .bank_read    (trace_read),
    .read_address (trace_address),
    .active       (trace_active),
    .step_valid   (step_valid),
    .step_last    (step_last),
    .step_address (step_address),
    .step_x       (step_x),
    .step_z       (step_z)
  );

  tcm_reslice u_reslice (
    .clk           (clk),
    .rst_n         (reslice_rst_n),
    .rate          (tile_rate),
    .step_valid    (step_valid),
    .step_last     (step_last),
    .step_address  (step_address),
    .step_x        (step_x),
    .step_z        (step_z),
    .symbol_request(reslice_request),
    .symbol_address(reslice_address),
    .pair_metric   (pair_metric),
    .far_point     (far_point),
    .word_valid    (word_valid),
    .word_last     (word_last),
    .word          (word)
  );

  // Slot words
  tcm_pack u_pack (
    .clk       (clk),
    .rst_n     (pack_rst_n),
    .rate      (tile_rate),
    .start     (trace_start),
    .slot      (slot),
    .word_valid(word_valid),
    .word      (word),
    .out_grant (out_grant),
    .out_valid (out_valid),
    .out_slot  (out_slot),
    .out_addr  (out_addr),
    .out_data  (out_data),
    .out_last  (out_last),
    .busy      (pack_busy)
  );

  assign busy = control_busy || pack_busy;

endmodule
