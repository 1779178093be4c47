# Finishing of the ECO 1 layout: the release's GDS, hand-off and check rules
# of flow/finish.mk, on the ECO's build folder. The top Makefile runs it
# (make eco1-signoff), with the kit's views in its environment and sign-off's
# output folder on the command line.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MODES := func bist shift
# ECO 1 stands on release 1.1's layout, with its settings
FLOW_SETTINGS := flow/settings.tcl
export FLOW_SETTINGS
FLOW_COMMON := $(FLOW_SETTINGS) flow/setup.tcl flow/procs.tcl

BUILD := build/eco1
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FINAL_DB := $(BUILD)/eco1.odb

define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(TOOL_VERSIONS) threads=$(THREADS) $(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE

# The ECO stage writes its own chain list. The release's rule keeps the list
# beside the stitched database, which this folder does not hold.
$(BUILD)/5_stitch.odb: ;

include flow/finish.mk
