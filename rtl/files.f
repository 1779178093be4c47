rtl/tcm_code_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_mux_glitchfree.sv
rtl/sram_sp_256x48.sv
rtl/sram_dp_256x32.sv
rtl/tcm_rst.sv
rtl/tcm_mbist.sv
rtl/tcm_bmu.sv
rtl/tcm_acs.sv
rtl/tcm_traceback.sv
rtl/tcm_reslice.sv
rtl/tcm_pack.sv
rtl/tcm_tile_ctrl.sv
rtl/tcm_tile.sv
rtl/tcm_link_rx.sv
rtl/tcm_in_fifo.sv
rtl/tcm_splitter.sv
rtl/tcm_reorder.sv
rtl/tcm_link_tx.sv
rtl/tcm_spi.sv
rtl/tcm_regs.sv
rtl/tcm_core.sv
rtl/tcm_chip.sv
