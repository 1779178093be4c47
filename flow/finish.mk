# tcm_chip finishing: GDS, hand-off views and the project's own sign-off
# checks, included by the top Makefile after the back end

include tools/xcheck.mk

.PHONY: gds handoff check-clocks check-clocks-test check-clock-ir check-clock-ir-test check-scan check-scan-test \
    xcheck xcheck-test check-utilization check-utilization-test finish-checks finish-tests signoff

# the back end's last stage
FINAL_DB ?= $(BUILD)/9_eco.odb
FINAL_DEF ?= $(BUILD)/final.def
FINAL_NETLIST ?= $(BUILD)/final.v
PYTHON_EXE ?= python3
CHECKS := $(BUILD)/checks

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
HANDOFF := $(BUILD)/handoff
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tcm_chip_$(corner).spef)
HANDOFF_TIMING := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tcm_chip_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF)/tcm_chip_$(mode).sdc)
HANDOFF_FILES := $(HANDOFF)/tcm_chip.gds $(HANDOFF)/tcm_chip.lef $(HANDOFF)/tcm_chip.v $(HANDOFF_TIMING) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
VIEW_SDC := $(BUILD)/views.sdc
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
handoff_env = HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(VIEW_SDC)

$(STAMPS)/handoff.sum: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(SDC) $(FLOW_COMMON) flow/handoff.tcl $(EXTRACTION_RULES) $(foreach corner,$(VIEW_CORNERS),$(CORNER_LIBS_$(corner))))

# The timing views are written from the constraints without driving cells.
$(VIEW_SDC): $(SDC)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF)/tcm_chip_%.spef $(HANDOFF)/tcm_chip_%.lib: $(STAMPS)/handoff.sum $(VIEW_SDC)
	@mkdir -p $(HANDOFF)
	$(handoff_env) HANDOFF_STEP=corner HANDOFF_CORNER=$* HANDOFF_LIBS="$(CORNER_LIBS_$*)" \
	    $(call layout,flow/handoff.tcl,$(LOGS)/handoff.$*.log)

$(HANDOFF)/tcm_chip_%.sdc: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(handoff_env) HANDOFF_STEP=mode HANDOFF_MODE=$* HANDOFF_LIBS="$(CORNER_LIBS_typ)" \
	    $(call layout,flow/handoff.tcl,$(LOGS)/handoff.$*.log)

$(HANDOFF)/tcm_chip.lef: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF)
	$(handoff_env) HANDOFF_STEP=lef HANDOFF_LIBS="$(CORNER_LIBS_typ)" $(call layout,flow/handoff.tcl,$(LOGS)/handoff.lef.log)

$(HANDOFF)/tcm_chip.v: $(FINAL_NETLIST)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/tcm_chip.gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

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
SIGNOFF_OUT := build/signoff/tcm_chip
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
FLOORPLAN_ARGS = --settings flow/settings.tcl --pinout $(PINOUT) --lef $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS)

check-utilization: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py --routed --def $(FINAL_DEF) $(FLOORPLAN_ARGS) | tee $(CHECKS)/floorplan.txt

# The check must fail on the final layout with its row fill counted as
# logic, once the outline is fixed.
check-utilization-test: $(FINAL_DEF)
	rm -rf $(BUILD)/bad/utilization && mkdir -p $(BUILD)/bad/utilization
	sed -e 's/^set outline_final .*/set outline_final 1/' flow/settings.tcl > $(BUILD)/bad/utilization/settings.tcl
	sed -e 's/ sg13g2_fill_\([1248]\) + / sg13g2_inv_\1 + /' $(FINAL_DEF) > $(BUILD)/bad/utilization/final.def
	! python3 scripts/check_floorplan.py --routed --def $(BUILD)/bad/utilization/final.def --settings $(BUILD)/bad/utilization/settings.tcl \
	    --pinout $(PINOUT) --lef $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS) > $(BUILD)/bad/utilization/run.log 2>&1
	grep '^FAIL utilization' $(BUILD)/bad/utilization/run.log

finish-checks: check-clocks check-clock-ir xcheck check-utilization check-scan

finish-tests: check-clocks-test check-clock-ir-test xcheck-test check-utilization-test check-scan-test

# Everything from the RTL to the GDS, sign-off and the project's own
# checks. The IR check reads sign-off's ir files, so it runs after it.
# Sign-off's [files] follow BUILD where its configuration has a [vars]
# entry named build. SIGNOFF_ARGS passes more options, such as --record.
SIGNOFF_VARS = $(if $(shell grep -s '^build *=' signoff/tcm_chip.toml),-D build=$(BUILD))

signoff: $(NETLIST) $(BUILD)/final.gds handoff
	status=0; \
	signoff run signoff/tcm_chip.toml $(SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k --no-print-directory finish-checks finish-tests || status=1; \
	exit $$status
