# Unit testbench of the decoder tile: make [run] builds and runs both ACS widths, make lint, make synth
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tile
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THREADS := 4

TILE := $(addprefix $(ROOT)/rtl/, tcm_code_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv sram_sp_256x48.sv tcm_bmu.sv tcm_acs.sv \
        tcm_traceback.sv tcm_reslice.sv tcm_pack.sv tcm_tile_ctrl.sv tcm_tile.sv)
MODELS := $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(ROOT)/tests/unit/top/cell_models.sv
VFLAGS := --binary --timing -DFUNCTIONAL --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
          --top-module tile_tb -j $(THREADS) --build-jobs $(THREADS)

.PHONY: run lint synth
run: $(BUILD)/w8/Vtile_tb $(BUILD)/w4/Vtile_tb $(BUILD)/vectors/rate3.exp
	$(BUILD)/w8/Vtile_tb +vectors=$(BUILD)/vectors | tee $(BUILD)/w8/run.log
	$(BUILD)/w4/Vtile_tb +vectors=$(BUILD)/vectors | tee $(BUILD)/w4/run.log
	grep -q "^BENCH PASS" $(BUILD)/w8/run.log
	grep -q "^BENCH PASS" $(BUILD)/w4/run.log

$(BUILD)/w%/Vtile_tb: $(TILE) $(MODELS) tile_tb.sv Makefile
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) -GACS_WIDTH=$* -Mdir $(BUILD)/w$* $(TILE) $(MODELS) tile_tb.sv

$(BUILD)/vectors/rate3.exp: make_vectors.py $(ROOT)/model/tcm_model.py
	python3 make_vectors.py $(BUILD)/vectors

lint:
	verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module tcm_tile lint.vlt $(TILE) $(MODELS)
	verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module tcm_tile -GACS_WIDTH=4 lint.vlt $(TILE) $(MODELS)

synth:
	cd $(BUILD) && ROOT=$(ROOT) yosys -c $(CURDIR)/synth.tcl
