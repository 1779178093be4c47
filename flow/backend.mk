# tcm_chip back end after global placement: scan chains, clock trees,
# routing and the ECO round, included by the top Makefile

.PHONY: stitch cts groute droute eco backend backend-reports route-image

# fast corner views, beside the slow ones of the Makefile
export FAST_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export FAST_IO_LIB := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export FAST_MACRO_LIBS := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
BACKEND_COMMON := $(FLOW_SETTINGS) $(SDC_EXTRA) flow/backend.tcl flow/procs.tcl flow/scan_enable.tcl $(FAST_CELL_LIB) $(FAST_IO_LIB) $(FAST_MACRO_LIBS)

backend: eco backend-reports route-image

# scan chains
$(STAMPS)/stitch.sum: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb $(FLOW_COMMON) flow/stitch.tcl)

$(BUILD)/5_stitch.odb: $(STAMPS)/stitch.sum
	$(call layout,flow/stitch.tcl,$(LOGS)/5_stitch.log)

stitch: $(BUILD)/5_stitch.odb

# clock trees and repair
$(STAMPS)/cts.sum: $(BUILD)/5_stitch.odb FORCE
	$(call stamp,$(BUILD)/5_stitch.odb $(SDC) $(BACKEND_COMMON) flow/clock_nets.tcl flow/sram_clock.tcl flow/cts.tcl)

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sum
	$(call layout,flow/cts.tcl,$(LOGS)/6_cts.log)

cts: $(BUILD)/6_cts.odb

# global routing and antennas
$(STAMPS)/groute.sum: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.odb $(SDC) $(BACKEND_COMMON) flow/clock_nets.tcl flow/sram_clock.tcl flow/groute.tcl)

$(BUILD)/7_groute.odb: $(STAMPS)/groute.sum
	$(call layout,flow/groute.tcl,$(LOGS)/7_groute.log)

groute: $(BUILD)/7_groute.odb

# detailed routing, refused after a global route that overflows or misses far
$(STAMPS)/droute.sum: $(BUILD)/7_groute.odb FORCE
	$(call stamp,$(BUILD)/7_groute.odb $(BUILD)/7_groute.figures $(SDC) $(BACKEND_COMMON) flow/droute.tcl)

$(BUILD)/8_droute.odb: $(STAMPS)/droute.sum
	$(call layout,flow/droute.tcl,$(LOGS)/8_droute.log)

droute: $(BUILD)/8_droute.odb

# ECO round, a copy of the routed database where nothing misses
$(STAMPS)/eco.sum: $(BUILD)/8_droute.odb FORCE
	$(call stamp,$(BUILD)/8_droute.odb $(SDC) $(BACKEND_COMMON) flow/clock_nets.tcl flow/eco.tcl)

$(BUILD)/9_eco.odb: $(STAMPS)/eco.sum
	$(call layout,flow/eco.tcl,$(LOGS)/9_eco.log)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/9_eco.odb

eco: $(BUILD)/9_eco.odb

# timing of each stage in every mode at both corners, one session each,
# with the clock trees and the stage's own figures
CORNER_NAMES := slow fast
BACKEND_STAGES := 6_cts 7_groute 8_droute 9_eco

$(BUILD)/%.summary: $(BUILD)/%.odb flow/stage_report.tcl
	for mode in $(MODES); do for corner in $(CORNER_NAMES); do \
	    STAGE=$* SIGNOFF_MODE=$$mode CORNERS=$$corner \
	        $(call layout,flow/stage_report.tcl,$(LOGS)/$*.report.$$mode.$$corner.log) || exit 1; \
	done; done
	{ echo "$* setup_wns setup_tns hold_wns hold_tns"; \
	  for mode in $(MODES); do for corner in $(CORNER_NAMES); do \
	    echo "$$mode $$corner $$(sed -n 2,5p $(BUILD)/$*.timing.$$mode.$$corner | cut -d' ' -f2 | tr '\n' ' ')"; \
	  done; done; \
	  for corner in $(CORNER_NAMES); do grep -E '^(tree|link_ports|sram_lead)' $(BUILD)/$*.timing.func.$$corner | sed "s/^/$$corner /"; done; \
	  cat $(BUILD)/$*.figures 2>/dev/null; } > $@
	@cat $@

backend-reports: $(foreach stage,$(BACKEND_STAGES),$(BUILD)/$(stage).summary)

# picture of the routed chip
$(BUILD)/final.png: $(BUILD)/final.def flow/image.tcl
	IMAGE_DEF=$(BUILD)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(LOGS)/final.image.log 2>&1

route-image: $(BUILD)/final.png
