{
  "top": "tcm_chip",
  "files": [
    "rtl/tcm_code_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/tcm_rst.sv",
    "rtl/tcm_mbist.sv",
    "rtl/tcm_bmu.sv",
    "rtl/tcm_acs.sv",
    "rtl/tcm_traceback.sv",
    "rtl/tcm_reslice.sv",
    "rtl/tcm_pack.sv",
    "rtl/tcm_tile_ctrl.sv",
    "rtl/tcm_tile.sv",
    "rtl/tcm_link_rx.sv",
    "rtl/tcm_in_fifo.sv",
    "rtl/tcm_splitter.sv",
    "rtl/tcm_reorder.sv",
    "rtl/tcm_link_tx.sv",
    "rtl/tcm_spi.sv",
    "rtl/tcm_regs.sv",
    "rtl/tcm_core.sv",
    "rtl/tcm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "link_in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcm_chip_tb",
    "files": [
      "tb/bench_stream_pkg.sv",
      "tb/models/sram_port_check.sv",
      "tb/models/symbol_buffer_check.sv",
      "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/link_source.sv",
      "tb/link_sink.sv",
      "tb/spi_master.sv",
      "tb/tcm_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=rates",
      "+test=jitter",
      "+test=flow",
      "+test=length",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +fault_macro=9 +fault_sessions=10",
      "+test=bist_fault +fault_macro=12 +fault_sessions=10",
      "+test=resets +sram_check_from_ns=3100",
      "+test=reset_sweep",
      "+test=spi_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tcm_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}