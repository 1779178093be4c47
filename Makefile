# Stratford-TCMD build: synthesis, floorplan, power grid, scan and placement of tcm_chip

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
export THREADS

include tools/tools.mk

# sources
RTL_LIST ?= rtl/files.f
PINOUT ?= doc/pinout.csv
SDC := constraints/tcm_chip.sdc
SIGNOFF_CONFIG ?= signoff/tcm_chip.toml
RTL_FILES = $(shell sed -e 's|//.*||' $(RTL_LIST) 2>/dev/null)

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export SLOW_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_IO_LIB := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export SLOW_MACRO_LIBS := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
KIT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS) $(SLOW_CELL_LIB) $(SLOW_IO_LIB) $(SLOW_MACRO_LIBS)

# build folders, always relative to the checkout
BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
export FLOW_BUILD := $(BUILD)
export SDC PINOUT
export NETLIST := $(BUILD)/synth/tcm_chip.v

# layout settings: release 1.1's unless a layout of its own names another file
FLOW_SETTINGS ?= flow/settings.tcl
export FLOW_SETTINGS
# constraints that a layout of its own reads after the shared ones
SDC_EXTRA ?=
export SDC_EXTRA
FLOW_COMMON := $(FLOW_SETTINGS) flow/setup.tcl flow/procs.tcl $(SDC_EXTRA)

.PHONY: all ci unit function model-check synth floorplan pdn scan place reports image check-floorplan check-floorplan-test model early equiv equiv-test clean FORCE

all: place reports check-floorplan

# the flow through global placement and its checks, for release 1.1 and the
# ACS width 8 derivative, with the function checks of all three designs: two
# lanes side by side at 7 threads each, so that CI keeps within 20 minutes
CI_THREADS := 7
.PHONY: ci-release ci-derivatives

ci:
	$(MAKE) --no-print-directory -j 2 THREADS=$(CI_THREADS) ci-release ci-derivatives

ci-release: function unit place reports check-floorplan check-floorplan-test early equiv equiv-test

ci-derivatives: eco1-function acs8-ci

# unit benches of tests/unit
unit:
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/build/unit

# Content stamps: each holds the checksums of a stage's inputs and is
# rewritten only when they change, so that a stage reruns on new content and
# never on a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(TOOL_VERSIONS) threads=$(THREADS) $(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# synthesis
$(STAMPS)/synth.sum: $(RTL_LIST) $(RTL_FILES) FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC) $(KIT_VIEWS),$(DONT_USE_CELLS))

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)/synth $(LOGS)
	$(call synthesize,$(RTL_LIST),$(SDC),$(BUILD)/synth,$(LOGS)/synth.log)

synth: $(NETLIST)

# floorplan: die, pads, macros, keep-out, regions
$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(PINOUT) $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/tracks.tcl $(KIT_VIEWS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

floorplan: $(BUILD)/1_floorplan.odb

# power grid
$(STAMPS)/pdn.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout,flow/pdn.tcl,$(LOGS)/2_pdn.log)

pdn: $(BUILD)/2_pdn.odb

# scan flip-flops
$(STAMPS)/scan.sum: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$(BUILD)/2_pdn.odb $(FLOW_COMMON) flow/scan.tcl)

$(BUILD)/3_scan.odb: $(STAMPS)/scan.sum
	$(call layout,flow/scan.tcl,$(LOGS)/3_scan.log)

scan: $(BUILD)/3_scan.odb

# global placement
$(STAMPS)/place.sum: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb $(SDC) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl)

$(BUILD)/4_place.odb: $(STAMPS)/place.sum
	$(call layout,flow/place.tcl,$(LOGS)/4_place.log)

place: $(BUILD)/4_place.odb

# constraints and timing of each mode on the placed design
MODES := func bist shift
$(STAMPS)/reports.sum: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb $(SDC) $(FLOW_COMMON) flow/report.tcl)

$(BUILD)/4_place.timing.summary: $(STAMPS)/reports.sum
	for mode in $(MODES); do \
	    STAGE=4_place SIGNOFF_MODE=$$mode $(call layout,flow/report.tcl,$(LOGS)/4_place.report.$$mode.log) || exit 1; \
	done
	for mode in $(MODES); do echo "$$mode: $$(head -4 $(BUILD)/4_place.timing.$$mode | tr '\n' ' ')"; done > $@
	@cat $@

reports: $(BUILD)/4_place.timing.summary

# pictures of the placed chip and of its grid
$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/4_place.def IMAGE_FILE=$@ IMAGE_MARK='spare_*' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(LOGS)/4_place.image.log 2>&1

$(BUILD)/2_pdn.png: $(BUILD)/2_pdn.odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/2_pdn.def IMAGE_FILE=$@ IMAGE_GRID=1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(LOGS)/2_pdn.image.log 2>&1

image: $(BUILD)/4_place.png $(BUILD)/2_pdn.png

# floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/4_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def --settings $(FLOW_SETTINGS) --pinout $(PINOUT) \
	    --lef $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS)

# the check must fail on a macro turned R90 and on a cell in the keep-out
check-floorplan-test: $(BUILD)/4_place.odb
	python3 scripts/check_floorplan_test.py --def $(BUILD)/4_place.def --settings $(FLOW_SETTINGS) --pinout $(PINOUT) \
	    --lef $(CELL_LEF) $(IO_LEF) $(MACRO_LEFS) --out $(BUILD)/bad

# sign-off's early checks of the constraints on the placed design
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def

# equivalence of the placed netlist with the RTL
EQUIV := $(BUILD)/equiv
EQUIV_CLOCKS := core_clk link_in_clk spi_sck
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED := scan_out
EQUIV_BUDGET := 300

$(BUILD)/4_place.v: $(BUILD)/4_place.odb tools/equiv.tcl
	$(call write_netlist,$(BUILD)/4_place.odb,$@,$(LOGS)/4_place.netlist.log)

# The RTL can be edited after synthesis, so the reference is written only
# while the files still match the synthesis stamp.
define same_rtl
	@tail -n +2 $(STAMPS)/synth.sum | sha256sum --check --quiet || { echo "the RTL differs from the synthesized one, run again"; exit 1; }
endef

$(EQUIV)/reference.v: $(NETLIST) tools/tools.mk
	@mkdir -p $(EQUIV)
	$(same_rtl)
	$(call reference,$(RTL_LIST),$(EQUIV_REMOVED),$@,$(LOGS)/reference.log)
	$(same_rtl)

equiv: $(BUILD)/4_place.v $(EQUIV)/reference.v tools/equiv.py tools/equiv.yaml
	$(call equiv,$(BUILD)/4_place.v,$(EQUIV)/reference.v,$(BUILD)/synth/stages,$(EQUIV_REMOVED),$(EQUIV)/place)

# the check must find a core NAND gate turned into a NOR
equiv-test: $(BUILD)/4_place.v $(EQUIV)/reference.v tools/equiv.py tools/equiv.yaml
	$(call equiv,$(BUILD)/4_place.v,$(EQUIV)/reference.v,$(BUILD)/synth/stages,$(EQUIV_REMOVED),$(EQUIV)/test,--break-gate sg13g2_nand2_1 sg13g2_nor2_1 --expect-difference)

# reference model cases
model:
	python3 model/gen_cases.py

model-check:
	python3 model/check_model.py

# the RTL against its bench: lock, design description, every bench run, coverage, mutants
function:
	signoff run signoff/tcm_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

clean:
	rm -rf $(BUILD)

# stages after global placement, then GDS, hand-off views and the project's own checks
include flow/backend.mk
include flow/finish.mk
include eco/eco1.mk
include tests/formal/formal.mk
include acs8/acs8.mk
