// Stratford-TCMD core, everything inside the pad ring.
module tcm_core (
  input  logic       link_in_clk,
  input  logic       link_in_valid,
  input  logic [4:0] link_in_i,
  input  logic [4:0] link_in_q,
  output logic       link_in_ready,

  output logic       link_out_clk,
  output logic       link_out_valid,
  output logic [7:0] link_out_data,

  input  logic       core_clk_in,
  input  logic       rst_n,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,

  input  logic       test_mode,
  input  logic       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0] scan_out
);

  // Scan chains are stitched after placement, which drives scan_out.
  assign scan_out = 3'b000;

  // Clocks and resets
  logic core_clk;
  logic link_clk;
  logic spi_clk;
  logic core_rst_n;
  logic core_dp_rst_n;
  logic link_dp_rst_n;
  logic spi_rst_n;
  logic link_stopped;
  logic soft_reset;

  tcm_rst u_rst (
    .core_clk_in   (core_clk_in),
    .link_in_clk   (link_in_clk),
    .spi_sck       (spi_sck),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .soft_reset    (soft_reset),
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .spi_clk       (spi_clk),
    .core_rst_n    (core_rst_n),
    .core_dp_rst_n (core_dp_rst_n),
    .link_rst_n    (),
    .link_dp_rst_n (link_dp_rst_n),
    .spi_rst_n     (spi_rst_n),
    .link_stopped  (link_stopped)
  );

  // Local reset stages
  // The splitter and each tile take their datapath reset from a stage of their own, asserted at
  // once and released two core edges later, so that no reset net spans the die from one flop.
  // The core sides of the input FIFO and the reorder buffer have such stages already.
  logic splitter_dp_rst_n;
  logic tile0_dp_rst_n;
  logic tile1_dp_rst_n;

  reset_sync u_splitter_dp_rst (
    .clk       (core_clk),
    .rst_n     (core_dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (splitter_dp_rst_n)
  );

  reset_sync u_tile0_dp_rst (
    .clk       (core_clk),
    .rst_n     (core_dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile0_dp_rst_n)
  );

  reset_sync u_tile1_dp_rst (
    .clk       (core_clk),
    .rst_n     (core_dp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile1_dp_rst_n)
  );

  // Register configuration
  logic [1:0]  rate;
  logic [31:0] length;

  // Input link and FIFO
  logic       fifo_wr_en;
  logic [9:0] fifo_wr_data;
  logic       fifo_wr_active;
  logic       fifo_wr_full;
  logic [5:0] fifo_wr_level;
  logic       fifo_rd_en;
  logic       fifo_rd_empty;
  logic [9:0] fifo_rd_data;
  logic       overflow;

  tcm_link_rx u_link_rx (
    .clk            (link_clk),
    .rst_n          (link_dp_rst_n),
    .link_in_valid  (link_in_valid),
    .link_in_i      (link_in_i),
    .link_in_q      (link_in_q),
    .link_in_ready  (link_in_ready),
    .length         (length),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_active (fifo_wr_active),
    .fifo_wr_full   (fifo_wr_full),
    .fifo_wr_level  (fifo_wr_level),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .overflow       (overflow)
  );

  tcm_in_fifo u_in_fifo (
    .test_mode (test_mode),
    .wr_clk    (link_clk),
    .wr_rst_n  (link_dp_rst_n),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_active (fifo_wr_active),
    .wr_full   (fifo_wr_full),
    .wr_level  (fifo_wr_level),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_dp_rst_n),
    .rd_en     (fifo_rd_en),
    .rd_empty  (fifo_rd_empty),
    .rd_data   (fifo_rd_data)
  );

  // Splitter
  logic        load0_ready;
  logic        load0_valid;
  logic        load0_start;
  logic        load0_last;
  logic [7:0]  load0_addr;
  logic [47:0] load0_word;
  logic        load1_ready;
  logic        load1_valid;
  logic        load1_start;
  logic        load1_last;
  logic [7:0]  load1_addr;
  logic [47:0] load1_word;

  tcm_splitter u_splitter (
    .clk         (core_clk),
    .rst_n       (splitter_dp_rst_n),
    .length      (length),
    .fifo_empty  (fifo_rd_empty),
    .fifo_data   (fifo_rd_data),
    .fifo_pop    (fifo_rd_en),
    .load0_ready (load0_ready),
    .load0_valid (load0_valid),
    .load0_start (load0_start),
    .load0_last  (load0_last),
    .load0_addr  (load0_addr),
    .load0_word  (load0_word),
    .load1_ready (load1_ready),
    .load1_valid (load1_valid),
    .load1_start (load1_start),
    .load1_last  (load1_last),
    .load1_addr  (load1_addr),
    .load1_word  (load1_word)
  );

  // BIST control
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        portb_core_sel;
  logic        bist_clear;
  logic        sp_bist_en;
  logic        sp_bist_men;
  logic        sp_bist_wen;
  logic        sp_bist_ren;
  logic [7:0]  sp_bist_addr;
  logic        sp_bist_data;
  logic        sp_bist_cmp;
  logic        sp_bist_expect;
  logic        dpa_bist_en;
  logic        dpa_bist_men;
  logic        dpa_bist_wen;
  logic        dpa_bist_ren;
  logic [7:0]  dpa_bist_addr;
  logic        dpa_bist_data;
  logic        dpa_bist_cmp;
  logic        dpa_bist_expect;
  logic        dpb_bist_en;
  logic        dpb_bist_men;
  logic        dpb_bist_wen;
  logic        dpb_bist_ren;
  logic [7:0]  dpb_bist_addr;
  logic        dpb_bist_data;
  logic        dpb_bist_cmp;
  logic        dpb_bist_expect;
  logic [12:0] memory_fail;
  logic [12:0] bist_fail;

  tcm_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .running        (bist_busy),
    .done           (bist_done),
    .sp_bist_en     (sp_bist_en),
    .sp_bist_men    (sp_bist_men),
    .sp_bist_wen    (sp_bist_wen),
    .sp_bist_ren    (sp_bist_ren),
    .sp_bist_addr   (sp_bist_addr),
    .sp_bist_data   (sp_bist_data),
    .sp_bist_cmp    (sp_bist_cmp),
    .sp_bist_expect (sp_bist_expect),
    .a_bist_en      (dpa_bist_en),
    .a_bist_men     (dpa_bist_men),
    .a_bist_wen     (dpa_bist_wen),
    .a_bist_ren     (dpa_bist_ren),
    .a_bist_addr    (dpa_bist_addr),
    .a_bist_data    (dpa_bist_data),
    .a_bist_cmp     (dpa_bist_cmp),
    .a_bist_expect  (dpa_bist_expect),
    .b_bist_en      (dpb_bist_en),
    .b_bist_men     (dpb_bist_men),
    .b_bist_wen     (dpb_bist_wen),
    .b_bist_ren     (dpb_bist_ren),
    .b_bist_addr    (dpb_bist_addr),
    .b_bist_data    (dpb_bist_data),
    .b_bist_cmp     (dpb_bist_cmp),
    .b_bist_expect  (dpb_bist_expect),
    .portb_core_sel (portb_core_sel),
    .bist_clear     (bist_clear),
    .bist_fail      (memory_fail),
    .fail           (bist_fail)
  );

  // Decoder tiles
  logic [3:0]  slot_free;
  logic        out0_grant;
  logic        out0_valid;
  logic [1:0]  out0_slot;
  logic [5:0]  out0_addr;
  logic [31:0] out0_data;
  logic        out0_last;
  logic        out1_grant;
  logic        out1_valid;
  logic [1:0]  out1_slot;
  logic [5:0]  out1_addr;
  logic [31:0] out1_data;
  logic        out1_last;

  tcm_tile u_tile0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .dp_rst_n    (tile0_dp_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .rate        (rate),
    .load_ready  (load0_ready),
    .load_valid  (load0_valid),
    .load_start  (load0_start),
    .load_last   (load0_last),
    .load_addr   (load0_addr),
    .load_word   (load0_word),
    .slot_free   (slot_free),
    .out_grant   (out0_grant),
    .out_valid   (out0_valid),
    .out_slot    (out0_slot),
    .out_addr    (out0_addr),
    .out_data    (out0_data),
    .out_last    (out0_last),
    .bist_en     (sp_bist_en),
    .bist_men    (sp_bist_men),
    .bist_wen    (sp_bist_wen),
    .bist_ren    (sp_bist_ren),
    .bist_addr   (sp_bist_addr),
    .bist_data   (sp_bist_data),
    .bist_cmp    (sp_bist_cmp),
    .bist_expect (sp_bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (memory_fail[5:0]),
    .busy        ()
  );

  tcm_tile u_tile1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .dp_rst_n    (tile1_dp_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .rate        (rate),
    .load_ready  (load1_ready),
    .load_valid  (load1_valid),
    .load_start  (load1_start),
    .load_last   (load1_last),
    .load_addr   (load1_addr),
    .load_word   (load1_word),
    .slot_free   (slot_free),
    .out_grant   (out1_grant),
    .out_valid   (out1_valid),
    .out_slot    (out1_slot),
    .out_addr    (out1_addr),
    .out_data    (out1_data),
    .out_last    (out1_last),
    .bist_en     (sp_bist_en),
    .bist_men    (sp_bist_men),
    .bist_wen    (sp_bist_wen),
    .bist_ren    (sp_bist_ren),
    .bist_addr   (sp_bist_addr),
    .bist_data   (sp_bist_data),
    .bist_cmp    (sp_bist_cmp),
    .bist_expect (sp_bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (memory_fail[11:6]),
    .busy        ()
  );

  // Reorder buffer and output link
  logic        block_sent;
  logic        rd_active;
  logic        rd_avail;
  logic [1:0]  rd_slot;
  logic        rd_men;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rd_done;
  logic        stream_done;

  tcm_reorder u_reorder (
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_dp_rst_n  (core_dp_rst_n),
    .out0_grant     (out0_grant),
    .out0_valid     (out0_valid),
    .out0_slot      (out0_slot),
    .out0_addr      (out0_addr),
    .out0_data      (out0_data),
    .out0_last      (out0_last),
    .out1_grant     (out1_grant),
    .out1_valid     (out1_valid),
    .out1_slot      (out1_slot),
    .out1_addr      (out1_addr),
    .out1_data      (out1_data),
    .out1_last      (out1_last),
    .slot_free      (slot_free),
    .block_sent     (block_sent),
    .link_clk       (link_clk),
    .link_dp_rst_n  (link_dp_rst_n),
    .link_stopped   (link_stopped),
    .rd_active      (rd_active),
    .rd_avail       (rd_avail),
    .rd_slot        (rd_slot),
    .rd_men         (rd_men),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_done        (rd_done),
    .portb_core_sel (portb_core_sel),
    .a_bist_en      (dpa_bist_en),
    .a_bist_men     (dpa_bist_men),
    .a_bist_wen     (dpa_bist_wen),
    .a_bist_ren     (dpa_bist_ren),
    .a_bist_addr    (dpa_bist_addr),
    .a_bist_data    (dpa_bist_data),
    .a_bist_cmp     (dpa_bist_cmp),
    .a_bist_expect  (dpa_bist_expect),
    .a_bist_clear   (bist_clear),
    .b_bist_en      (dpb_bist_en),
    .b_bist_men     (dpb_bist_men),
    .b_bist_wen     (dpb_bist_wen),
    .b_bist_ren     (dpb_bist_ren),
    .b_bist_addr    (dpb_bist_addr),
    .b_bist_data    (dpb_bist_data),
    .b_bist_cmp     (dpb_bist_cmp),
    .b_bist_expect  (dpb_bist_expect),
    .b_bist_clear   (bist_clear),
    .bist_fail      (memory_fail[12])
  );

  tcm_link_tx u_link_tx (
    .clk            (link_clk),
    .rst_n          (link_dp_rst_n),
    .rate           (rate),
    .length         (length),
    .rd_active      (rd_active),
    .rd_avail       (rd_avail),
    .rd_slot        (rd_slot),
    .rd_men         (rd_men),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_done        (rd_done),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .stream_done    (stream_done)
  );

  // Register port
  logic       reg_access;
  logic       reg_write;
  logic [6:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  tcm_spi u_spi (
    .test_mode  (test_mode),
    .spi_clk    (spi_clk),
    .spi_rst_n  (spi_rst_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  tcm_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .rate        (rate),
    .length      (length),
    .soft_reset  (soft_reset),
    .bist_start  (bist_start),
    .stream_done (stream_done),
    .overflow    (overflow),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .block_sent  (block_sent),
    .irq         (irq)
  );

endmodule
