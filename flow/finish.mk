# tcm_chip finishing: GDS, hand-off views and the project's own sign-off
# checks, included by the top Makefile after the back end

include tools/xcheck.mk

.PHONY: gds handoff handoff-copy pinout check-wide-space check-wide-space-test check-handoff check-handoff-test check-pinout-test ir-maps ir-maps-record \
    check-ir check-ir-test check-clocks check-clocks-test check-clock-ir check-clock-ir-test check-scan check-scan-test \
    xcheck xcheck-test check-utilization check-utilization-test finish-checks finish-tests signoff

# the back end's last stage
FINAL_DB ?= $(BUILD)/9_eco.odb
FINAL_DEF ?= $(BUILD)/final.def
FINAL_NETLIST ?= $(BUILD)/final.v
PYTHON_EXE ?= python3
CHECKS := $(BUILD)/checks
SIGNOFF_OUT := build/signoff/tcm_chip

# corners of the hand-off views and the clock checks
VIEW_CORNERS := slow typ fast
CORNER_LIBS_slow := $(SLOW_CELL_LIB) $(SLOW_IO_LIB) $(SLOW_MACRO_LIBS)
CORNER_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CORNER_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# GDS: the kit's layouts in the order of the LEFs, a seal ring and fill
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
    $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_WORK := $(BUILD)/gds

$(STAMPS)/gds.sum: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/gds.py flow/fill.py $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS) $(KIT_GDS) $(LAYER_MAP))

$(BUILD)/final.gds: $(STAMPS)/gds.sum
	@mkdir -p $(GDS_WORK) $(LOGS)
	rm -f $(GDS_WORK)/merged.gds $(GDS_WORK)/sealed.gds
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS) \
	    --gds $(KIT_GDS) --map $(LAYER_MAP) --out $(GDS_WORK)/merged.gds > $(LOGS)/gds.log 2>&1
	side=$$(awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $(FINAL_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	    -rd input=$(GDS_WORK)/merged.gds -rd output=$(GDS_WORK)/sealed.gds -rd width=$$side -rd height=$$side \
	    > $(LOGS)/sealring.log 2>&1
	test -s $(GDS_WORK)/sealed.gds
	$(PYTHON_EXE) flow/fill.py --in $(GDS_WORK)/sealed.gds --out $@ --report $(GDS_WORK)/fill.txt --threads $(THREADS) > $(LOGS)/fill.log 2>&1
	@cat $(GDS_WORK)/fill.txt

gds: $(BUILD)/final.gds

# hand-off views
# The views, and the work behind them, go to folders of their own, so that
# they can be made beside an existing build: HANDOFF=... HANDOFF_WORK=...
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tcm_chip_$(corner).spef)
HANDOFF_TIMING := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tcm_chip_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF)/tcm_chip_$(mode).sdc)
HANDOFF_NETLISTS := $(HANDOFF)/tcm_chip.v $(HANDOFF)/tcm_chip_logic.v
HANDOFF_FILES := $(HANDOFF)/tcm_chip.gds $(HANDOFF)/tcm_chip.lef $(HANDOFF_NETLISTS) $(HANDOFF_TIMING) $(HANDOFF_SPEFS) \
    $(HANDOFF_SDCS) $(HANDOFF)/pinout.rst
VIEW_SDC := $(HANDOFF_WORK)/views.sdc
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_PHYSICAL_CELLS := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_70x70
handoff_env = HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(VIEW_SDC)

# name and commit of the layout run, for captions and notes
LAYOUT_RUN ?= $(BUILD)
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

$(HANDOFF_WORK)/handoff.sum: $(FINAL_DB) FORCE
	@mkdir -p $(HANDOFF_LOGS)
	$(call stamp,$(FINAL_DB) $(SDC) $(FLOW_COMMON) flow/handoff.tcl $(EXTRACTION_RULES) $(foreach corner,$(VIEW_CORNERS),$(CORNER_LIBS_$(corner))))

# The timing views are written from the constraints without driving cells.
$(VIEW_SDC): $(SDC)
	@mkdir -p $(HANDOFF_WORK)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

# One corner a session: with several loaded, the fast view got the slow
# corner's clock-to-output.
$(HANDOFF)/tcm_chip_%.spef $(HANDOFF)/tcm_chip_%.lib: $(HANDOFF_WORK)/handoff.sum $(VIEW_SDC)
	@mkdir -p $(HANDOFF)
	$(handoff_env) HANDOFF_STEP=corner HANDOFF_CORNER=$* HANDOFF_LIBS="$(CORNER_LIBS_$*)" \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/handoff.$*.log)

$(HANDOFF)/tcm_chip_%.sdc: $(HANDOFF_WORK)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(handoff_env) HANDOFF_STEP=mode HANDOFF_MODE=$* HANDOFF_LIBS="$(CORNER_LIBS_typ)" \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/handoff.$*.log)

$(HANDOFF)/tcm_chip.lef: $(HANDOFF_WORK)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(handoff_env) HANDOFF_STEP=lef HANDOFF_LIBS="$(CORNER_LIBS_typ)" $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/handoff.lef.log)

$(HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(handoff_env) HANDOFF_STEP=netlist HANDOFF_LIBS="$(CORNER_LIBS_typ)" HANDOFF_PHYSICAL_CELLS='$(HANDOFF_PHYSICAL_CELLS)' \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/handoff.netlist.log)

$(HANDOFF)/tcm_chip.gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# pinout table, refused where the layout and the pad list disagree
PINOUT_ARGS = --pads flow/pads.tcl --lef $(IO_LEF) --run $(LAYOUT_RUN)

$(HANDOFF)/pinout.rst: $(FINAL_DEF) $(PINOUT) flow/pads.tcl scripts/pinout.py
	@mkdir -p $(HANDOFF)
	python3 scripts/pinout.py --def $(FINAL_DEF) --pinout $(PINOUT) $(PINOUT_ARGS) --out $@

pinout: $(HANDOFF)/pinout.rst
	cp $< doc/pinout.rst

# the check must fail on a pad list with two link inputs swapped
check-pinout-test: $(FINAL_DEF) scripts/pinout.py
	rm -rf $(HANDOFF_WORK)/bad/pinout && mkdir -p $(HANDOFF_WORK)/bad/pinout
	awk -F, -v OFS=, '$$1 == "west" && $$2 == 5 {$$2 = 6; print; next} $$1 == "west" && $$2 == 6 {$$2 = 5} 1' \
	    $(PINOUT) > $(HANDOFF_WORK)/bad/pinout/pinout.csv
	! python3 scripts/pinout.py --def $(FINAL_DEF) --pinout $(HANDOFF_WORK)/bad/pinout/pinout.csv $(PINOUT_ARGS) \
	    --out $(HANDOFF_WORK)/bad/pinout/pinout.rst > $(HANDOFF_WORK)/bad/pinout/run.log 2>&1
	grep -q '^FAIL west: place 5 holds u_pad_link_in_i_0 in the layout, u_pad_link_in_i_1 in the list' $(HANDOFF_WORK)/bad/pinout/run.log
	@echo "check-pinout-test: the check fails on a pad list with two pads swapped"

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# LEF and Liberty views kept in the repository, which sign-off holds to the
# ones just built
handoff-copy: $(HANDOFF)/tcm_chip.lef $(HANDOFF_TIMING)
	mkdir -p handoff
	cp $^ handoff/

# the views read back in the timer: the flat chip in every mode and corner,
# and the timing model in func at every corner
HANDOFF_CHECK := $(HANDOFF_WORK)/timing
HANDOFF_READBACK := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECK)/flat_$(mode)_$(corner).summary))
HANDOFF_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECK)/model_func_$(corner).ports.tsv)
HANDOFF_CHECK_ARGS = --def $(FINAL_DEF) --physical $(foreach cell,$(HANDOFF_PHYSICAL_CELLS),'$(cell)')
check_env = HANDOFF_DIR=$(HANDOFF) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*))

$(HANDOFF_CHECK)/flat_%.summary: $(HANDOFF_FILES) flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_CHECK)
	$(check_env) CHECK_STEP=flat CHECK_OUT=$(HANDOFF_CHECK)/flat_$* \
	    CHECK_LIBS="$(CORNER_LIBS_$(word 2,$(subst _, ,$*))) flow/views/bondpad_70x70.lib" \
	    $(call layout,flow/handoff_check.tcl,$(HANDOFF_CHECK)/flat_$*.log)

$(HANDOFF_CHECK)/model_%.ports.tsv: $(HANDOFF_FILES) flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_CHECK)
	$(check_env) CHECK_STEP=model CHECK_OUT=$(HANDOFF_CHECK)/model_$* $(call layout,flow/handoff_check.tcl,$(HANDOFF_CHECK)/model_$*.log)

check-handoff: $(HANDOFF_READBACK) $(HANDOFF_MODELS) scripts/check_handoff.py
	@mkdir -p $(CHECKS)
	python3 scripts/check_handoff.py --views $(HANDOFF) --timing $(HANDOFF_CHECK) $(HANDOFF_CHECK_ARGS) | tee $(CHECKS)/handoff.txt

# The check must fail on the slow timing model standing in for the fast one,
# the trap of writing all corners in one session, and on a LEF pin moved by
# 1 um.
HANDOFF_BAD := $(HANDOFF_WORK)/bad/handoff

check-handoff-test: $(HANDOFF_READBACK) $(HANDOFF_MODELS) scripts/check_handoff.py
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/timing
	ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_BAD)/views/
	cp $(HANDOFF_READBACK) $(HANDOFF_MODELS) $(patsubst %.summary,%.ports.tsv,$(HANDOFF_READBACK)) $(HANDOFF_BAD)/timing/
	rm $(HANDOFF_BAD)/views/tcm_chip_fast.lib $(HANDOFF_BAD)/views/tcm_chip.lef
	cp $(HANDOFF)/tcm_chip_slow.lib $(HANDOFF_BAD)/views/tcm_chip_fast.lib
	HANDOFF_DIR=$(HANDOFF_BAD)/views CHECK_MODE=func CHECK_CORNER=fast CHECK_STEP=model CHECK_OUT=$(HANDOFF_BAD)/timing/model_func_fast \
	    $(call layout,flow/handoff_check.tcl,$(HANDOFF_BAD)/model.log)
	awk '/^  PIN core_clk$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 1; $$4 += 1; pin = 0} 1' $(HANDOFF)/tcm_chip.lef > $(HANDOFF_BAD)/views/tcm_chip.lef
	! python3 scripts/check_handoff.py --views $(HANDOFF_BAD)/views --timing $(HANDOFF_BAD)/timing $(HANDOFF_CHECK_ARGS) \
	    > $(HANDOFF_BAD)/run.log 2>&1
	grep -q '^FAIL timing fast: ' $(HANDOFF_BAD)/run.log
	grep -q '^FAIL LEF: pin core_clk has other shapes' $(HANDOFF_BAD)/run.log
	@echo "check-handoff-test: the check fails on the slow model at the fast corner and on a moved LEF pin"

# static IR drop at 1.25 times the virus power, from sign-off's instance power
# of the virus run, with the supply pads as sources as at sign-off
IR_MAPS := $(BUILD)/ir_maps
IR_SCALE := 1.25
IR_NETS := VDD VSS
IR_POWER = $(SIGNOFF_OUT)/power/instances.tsv
IR_VOLTAGES = $(foreach net,$(IR_NETS),$(IR_MAPS)/$(net).voltage.csv)
IR_ARGS = --def $(FINAL_DEF) --nets $(IR_NETS)

$(IR_MAPS)/%.voltage.csv: $(FINAL_DB) $(IR_POWER) flow/ir_drop.tcl
	@mkdir -p $(IR_MAPS)
	IR_DB=$(FINAL_DB) IR_NET=$* IR_POWER=$(IR_POWER) IR_SCALE=$(IR_SCALE) IR_SUPPLY=1.2 IR_OUT=$(IR_MAPS) \
	    $(call layout,flow/ir_drop.tcl,$(IR_MAPS)/$*.log)

$(IR_MAPS)/summary.txt: $(IR_VOLTAGES) $(FINAL_DEF) scripts/ir_maps.py
	python3 scripts/ir_maps.py --ir $(IR_MAPS) $(IR_ARGS) --lef $(CELL_LEF) $(MACRO_LEFS) --power $(IR_POWER) \
	    --scale $(IR_SCALE) --run $(LAYOUT_RUN) --commit $(LAYOUT_COMMIT) --out $(IR_MAPS)

check-ir: $(IR_VOLTAGES) scripts/check_ir.py
	@mkdir -p $(CHECKS)
	python3 scripts/check_ir.py --ir $(IR_MAPS) $(IR_ARGS) --lef $(CELL_LEF) | tee $(CHECKS)/ir.txt

ir-maps: $(IR_MAPS)/summary.txt check-ir

# maps and tables of the record in runs/
ir-maps-record: ir-maps
	cp $(IR_MAPS)/ir_maps_*.png $(IR_MAPS)/ir_maps.rst runs/

# The check must fail on a limit of 1 mV, on one clock buffer 20 mV below
# VDD (within the rail's limit), and on a cut line.
IR_BAD := $(IR_MAPS)/bad

check-ir-test: $(IR_VOLTAGES) scripts/check_ir.py
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/low $(IR_BAD)/cut
	! python3 scripts/check_ir.py --ir $(IR_MAPS) $(IR_ARGS) --lef $(CELL_LEF) --rail-limit-mv 1.0 > $(IR_BAD)/tight.log 2>&1
	grep -q '^FAIL VDD: worst drop' $(IR_BAD)/tight.log
	cp $(IR_MAPS)/VSS.voltage.csv $(IR_BAD)/low/
	awk -F, -v OFS=, '$$1 ~ /^clkbuf_/ && !done {$$6 = "1.180000"; done = 1; print $$1 > "$(IR_BAD)/low.cell"} 1' \
	    $(IR_MAPS)/VDD.voltage.csv > $(IR_BAD)/low/VDD.voltage.csv
	! python3 scripts/check_ir.py --ir $(IR_BAD)/low $(IR_ARGS) --lef $(CELL_LEF) > $(IR_BAD)/low.log 2>&1
	grep -F -q "FAIL VDD: clock cell $$(cat $(IR_BAD)/low.cell) " $(IR_BAD)/low.log
	! grep -q '^FAIL VDD: worst drop' $(IR_BAD)/low.log
	cp $(IR_MAPS)/VSS.voltage.csv $(IR_BAD)/cut/
	{ head -n 1000 $(IR_MAPS)/VDD.voltage.csv; echo 'clkbuf_0__014_,VDD,Metal1,1.0'; } > $(IR_BAD)/cut/VDD.voltage.csv
	! python3 scripts/check_ir.py --ir $(IR_BAD)/cut $(IR_ARGS) --lef $(CELL_LEF) > $(IR_BAD)/cut.log 2>&1
	grep -q 'unreadable' $(IR_BAD)/cut.log
	@echo "check-ir-test: the check fails on a tight limit, on a clock buffer 20 mV low and on a cut line"

# clock insertion, skew and link port spread at every mode and corner
CLOCK_ARRIVALS := $(BUILD)/clocks
CLOCK_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(CLOCK_ARRIVALS)/$(mode)_$(corner).tsv))

$(CLOCK_REPORTS): $(CLOCK_ARRIVALS)/%.tsv: $(HANDOFF_SPEFS) flow/clock_report.tcl
	@mkdir -p $(CLOCK_ARRIVALS)
	CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_DB=$(FINAL_DB) \
	    CLOCK_LIBS="$(CORNER_LIBS_$(word 2,$(subst _, ,$*)))" CLOCK_SPEF=$(HANDOFF)/tcm_chip_$(word 2,$(subst _, ,$*)).spef \
	    CLOCK_OUT=$@ $(call layout,flow/clock_report.tcl,$(LOGS)/clocks.$*.log)

check-clocks: $(CLOCK_REPORTS) scripts/check_clocks.py
	@mkdir -p $(CHECKS)
	python3 scripts/check_clocks.py --arrivals $(CLOCK_ARRIVALS) --out $(CHECKS)/clocks.txt

# The check must fail on a register 10 ns late, which the message names
# whatever the rest gives, and on a missing corner.
check-clocks-test: $(CLOCK_REPORTS) scripts/check_clocks.py
	rm -rf $(BUILD)/bad/clocks && mkdir -p $(BUILD)/bad/clocks
	cp $(CLOCK_REPORTS) $(BUILD)/bad/clocks/
	awk -F '\t' -v OFS='\t' '$$4 == "register" && !done {for (i = 6; i <= 9; i++) $$i += 10.0; done = 1; print $$5 > "$(BUILD)/bad/clocks/late.pin"} 1' \
	    $(CLOCK_ARRIVALS)/func_slow.tsv > $(BUILD)/bad/clocks/func_slow.tsv
	! python3 scripts/check_clocks.py --arrivals $(BUILD)/bad/clocks > $(BUILD)/bad/clocks/late.log 2>&1
	grep -F -q "$$(cat $(BUILD)/bad/clocks/late.pin)" $(BUILD)/bad/clocks/late.log
	cp $(CLOCK_ARRIVALS)/func_slow.tsv $(BUILD)/bad/clocks/ && rm $(BUILD)/bad/clocks/shift_fast.tsv
	! python3 scripts/check_clocks.py --arrivals $(BUILD)/bad/clocks > $(BUILD)/bad/clocks/missing.log 2>&1
	grep -q 'FAIL shift fast: no arrivals' $(BUILD)/bad/clocks/missing.log
	@echo "check-clocks-test: the check fails on a late register and on a missing corner"

# IR drop at the clock buffers and gates, from sign-off's ir files
CLOCK_IR_ARGS = --def $(FINAL_DEF) --lef $(CELL_LEF)

check-clock-ir: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/check_clock_ir.py --ir $(SIGNOFF_OUT)/ir $(CLOCK_IR_ARGS) | tee $(CHECKS)/clock_ir.txt

# the check must pass on flat supplies and fail on one clock buffer 20 mV low
check-clock-ir-test: $(FINAL_DEF)
	python3 scripts/check_clock_ir_test.py $(CLOCK_IR_ARGS) --out $(BUILD)/bad/clock_ir

# control outputs known after the reset, in a four-state simulation
XCHECK := $(BUILD)/xcheck
XCHECK_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    scripts/xcheck/physical_cells.v

# $(call xcheck_run,NETLIST,FOLDER)
define xcheck_run
	rm -rf $(2) && mkdir -p $(2)
	printf '%s\n' $(XCHECK_MODELS) $(1) scripts/xcheck/xcheck_tb.sv > $(2)/files.f
endef

xcheck: $(FINAL_NETLIST) scripts/xcheck/xcheck_tb.sv
	$(call xcheck_run,$(FINAL_NETLIST),$(XCHECK))
	$(call xcheck_sim,$(XCHECK)/files.f,xcheck_tb,$(XCHECK)/run.log) || { grep -v 'inout port' $(XCHECK)/run.log | tail -20; exit 1; }
	grep 'xcheck: PASS' $(XCHECK)/run.log

# the check must fail on a netlist whose rst_n pad drives nothing
xcheck-test: $(FINAL_NETLIST) scripts/xcheck/xcheck_tb.sv
	$(call xcheck_run,$(BUILD)/bad/xcheck/tcm_chip.v,$(BUILD)/bad/xcheck)
	sed -e '/sg13g2_IOPadIn u_pad_rst_n (/s/\.p2c([^)]*)/.p2c()/' $(FINAL_NETLIST) > $(BUILD)/bad/xcheck/tcm_chip.v
	! grep -q 'u_pad_rst_n (.p2c(_' $(BUILD)/bad/xcheck/tcm_chip.v
	! $(call xcheck_sim,$(BUILD)/bad/xcheck/files.f,xcheck_tb,$(BUILD)/bad/xcheck/run.log)
	grep -q 'xcheck: FAIL' $(BUILD)/bad/xcheck/run.log
	@echo "xcheck-test: the check fails on a netlist without its reset"

# scan shift through every chain of the final netlist, with rst_n high and low
SCAN_CHAINS := $(BUILD)/scan_chains.txt

$(SCAN_CHAINS): $(BUILD)/5_stitch.odb
	test -s $@

check-scan: $(FINAL_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift/scan_shift.py $(FINAL_NETLIST) $(SCAN_CHAINS) --build $(BUILD)/scan_shift \
	    --threads $(THREADS) | tee $(CHECKS)/scan_shift.txt
	python3 scripts/scan_shift/scan_shift.py $(FINAL_NETLIST) $(SCAN_CHAINS) --build $(BUILD)/scan_shift_reset \
	    --threads $(THREADS) --rst-n 0 --seed 2 | tee -a $(CHECKS)/scan_shift.txt

# the simulation must fail on a netlist whose first chain is cut in the middle
check-scan-test: $(FINAL_NETLIST) $(SCAN_CHAINS)
	rm -rf $(BUILD)/bad/scan && mkdir -p $(BUILD)/bad/scan
	python3 scripts/scan_shift/break_chain.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(BUILD)/bad/scan/tcm_chip.v
	! python3 scripts/scan_shift/scan_shift.py $(BUILD)/bad/scan/tcm_chip.v $(SCAN_CHAINS) --build $(BUILD)/bad/scan/run \
	    --threads $(THREADS) > $(BUILD)/bad/scan/run.log 2>&1
	grep -q 'FAIL' $(BUILD)/bad/scan/run.log
	@echo "check-scan-test: the simulation fails on a cut chain"

# utilization and the floorplan targets on the final layout
FLOORPLAN_ARGS = --settings $(FLOW_SETTINGS) --pinout $(PINOUT) --lef $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS)

check-utilization: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py --routed --def $(FINAL_DEF) $(FLOORPLAN_ARGS) | tee $(CHECKS)/floorplan.txt

# The check must fail on the final layout with its row fill counted as
# logic, once the outline is fixed.
check-utilization-test: $(FINAL_DEF)
	rm -rf $(BUILD)/bad/utilization && mkdir -p $(BUILD)/bad/utilization
	sed -e 's/^set outline_final .*/set outline_final 1/' $(FLOW_SETTINGS) > $(BUILD)/bad/utilization/settings.tcl
	sed -e 's/ sg13g2_fill_\([1248]\) + / sg13g2_inv_\1 + /' $(FINAL_DEF) > $(BUILD)/bad/utilization/final.def
	! python3 scripts/check_floorplan.py --routed --def $(BUILD)/bad/utilization/final.def --settings $(BUILD)/bad/utilization/settings.tcl \
	    --pinout $(PINOUT) --lef $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS) > $(BUILD)/bad/utilization/run.log 2>&1
	grep '^FAIL utilization' $(BUILD)/bad/utilization/run.log

# Space beside wide TopMetal2 lines in the final GDS, the kit's rule TM2.bR
# as the layout rules state it, which sign-off's deck does not report
# between two wide lines (scripts/check_wide_space.py)
check-wide-space: $(BUILD)/final.gds scripts/check_wide_space.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_wide_space.py --gds $(BUILD)/final.gds --report $(CHECKS)/wide_space.txt

# The check must fail on the final GDS with two 10 um lines 3 um apart
# added below the die, and list that pair.
check-wide-space-test: $(BUILD)/final.gds scripts/check_wide_space.py
	rm -rf $(BUILD)/bad/wide_space && mkdir -p $(BUILD)/bad/wide_space
	! $(PYTHON_EXE) scripts/check_wide_space.py --gds $(BUILD)/final.gds --plant > $(BUILD)/bad/wide_space/run.log 2>&1
	planted=$$(sed -n 's/^planted: .* at (\(.*\)) um$$/\1/p' $(BUILD)/bad/wide_space/run.log); \
	test -n "$$planted" && grep -qF "  at ($$planted) um: 3.00 um apart" $(BUILD)/bad/wide_space/run.log
	@echo "check-wide-space-test: the check fails on two wide lines 3 um apart and lists them"

finish-checks: check-clocks check-clock-ir ir-maps check-handoff xcheck check-utilization check-scan check-wide-space

finish-tests: check-clocks-test check-clock-ir-test check-ir-test check-handoff-test check-pinout-test xcheck-test \
    check-utilization-test check-scan-test check-wide-space-test

# Everything from the RTL to the GDS, sign-off and the project's own
# checks, for release 1.1's layout, then for ECO 1's and then for the ACS
# width 8 derivative's. The IR check reads sign-off's ir files, so it runs
# after it.
# Sign-off's [files] follow BUILD where its configuration has a [vars]
# entry named build. SIGNOFF_ARGS passes more options, such as --record.
SIGNOFF_VARS = $(if $(shell grep -s '^build *=' signoff/tcm_chip.toml),-D build=$(BUILD))

signoff: $(NETLIST) $(BUILD)/final.gds handoff
	status=0; \
	signoff run signoff/tcm_chip.toml $(SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k --no-print-directory finish-checks finish-tests || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory acs8-signoff || status=1; \
	exit $$status
