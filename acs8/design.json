{
  "top": "tcm_chip",
  "files": [
    "build/acs8/src/rtl/tcm_code_pkg.sv",
    "build/acs8/src/rtl/sync_2ff.sv",
    "build/acs8/src/rtl/reset_sync.sv",
    "build/acs8/src/rtl/clock_gate.sv",
    "build/acs8/src/rtl/clock_mux.sv",
    "build/acs8/src/rtl/clock_mux_glitchfree.sv",
    "build/acs8/src/rtl/sram_sp_256x48.sv",
    "build/acs8/src/rtl/sram_dp_256x32.sv",
    "build/acs8/src/rtl/tcm_rst.sv",
    "build/acs8/src/rtl/tcm_mbist.sv",
    "build/acs8/src/rtl/tcm_bmu.sv",
    "build/acs8/src/rtl/tcm_acs.sv",
    "build/acs8/src/rtl/tcm_traceback.sv",
    "build/acs8/src/rtl/tcm_reslice.sv",
    "build/acs8/src/rtl/tcm_pack.sv",
    "build/acs8/src/rtl/tcm_tile_ctrl.sv",
    "build/acs8/src/rtl/tcm_tile.sv",
    "build/acs8/src/rtl/tcm_link_rx.sv",
    "build/acs8/src/rtl/tcm_in_fifo.sv",
    "build/acs8/src/rtl/tcm_splitter.sv",
    "build/acs8/src/rtl/tcm_reorder.sv",
    "build/acs8/src/rtl/tcm_link_tx.sv",
    "build/acs8/src/rtl/tcm_spi.sv",
    "build/acs8/src/rtl/tcm_regs.sv",
    "build/acs8/src/rtl/tcm_core.sv",
    "build/acs8/src/rtl/tcm_chip.sv"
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
      "build/acs8/src/tb/bench_stream_pkg.sv",
      "build/acs8/src/tb/models/sram_port_check.sv",
      "build/acs8/src/tb/models/symbol_buffer_check.sv",
      "build/acs8/src/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv",
      "build/acs8/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "build/acs8/src/tb/link_source.sv",
      "build/acs8/src/tb/link_sink.sv",
      "build/acs8/src/tb/spi_master.sv",
      "build/acs8/src/tb/tcm_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/eco1/cases"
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
      "+test=input_map"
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
