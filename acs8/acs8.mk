# Release 2.0, the ACS width 8 derivative: the patched copy of the RTL and
# bench, and release 1.1's flow on the derivative's settings and build
# folder, included by the top Makefile

.PHONY: acs8-src acs8-synth acs8-place acs8-equiv acs8-backend acs8-gds acs8-handoff acs8-handoff-copy acs8-checks acs8-tests acs8-record \
    acs8-spares acs8-spares-test \
    acs8-signoff acs8-function acs8-ci acs8-image

ACS8 := build/acs8
ACS8_SRC := $(ACS8)/src
ACS8_PATCHES := $(wildcard acs8/*.patch)

# Release 1.1's RTL and bench are copied, ECO 1's patches applied, then the
# derivative's: ACS_WIDTH 8 and the changes that only the derivative needs.
$(ACS8_SRC)/patched: $(ECO1_PATCHES) $(ACS8_PATCHES) $(wildcard rtl/* tb/* tb/models/*)
	rm -rf $(ACS8_SRC) && mkdir -p $(ACS8_SRC)
	cp -r rtl tb $(ACS8_SRC)/
	for patch in $(ECO1_PATCHES) $(ACS8_PATCHES); do patch -p1 -s -d $(ACS8_SRC) < $$patch || exit 1; done
	sed -e 's|^rtl/|$(ACS8_SRC)/rtl/|' rtl/files.f > $(ACS8_SRC)/files.f
	touch $@

acs8-src: $(ACS8_SRC)/patched

# The top Makefile's flow on the derivative: its RTL copy, settings and
# build folder, and sign-off's configuration of the derivative
ACS8_SIGNOFF := build/signoff/tcm_chip_acs8
ACS8_MAKE = $(MAKE) --no-print-directory BUILD=$(ACS8) RTL_LIST=$(ACS8_SRC)/files.f FLOW_SETTINGS=acs8/settings.tcl SDC_EXTRA=constraints/tcm_chip_acs8.sdc \
    SIGNOFF_CONFIG=signoff/tcm_chip_acs8.toml SIGNOFF_OUT=$(ACS8_SIGNOFF)

acs8-synth: $(ACS8_SRC)/patched
	$(ACS8_MAKE) synth

# through global placement, with the placed timing of each mode and the
# floorplan check
acs8-place: $(ACS8_SRC)/patched
	$(ACS8_MAKE) place reports check-floorplan check-floorplan-test

acs8-equiv: acs8-place
	$(ACS8_MAKE) equiv equiv-test

acs8-backend: acs8-place
	$(ACS8_MAKE) backend

acs8-gds: acs8-backend
	$(ACS8_MAKE) gds

acs8-handoff: acs8-gds
	$(ACS8_MAKE) handoff

# LEF and Liberty views of release 2.0, held to the built ones by sign-off,
# and the derivative's pinout table with the pads' coordinates on its die
acs8-handoff-copy: acs8-handoff acs8-spares
	mkdir -p handoff/acs8
	cp $(ACS8)/handoff/tcm_chip.lef $(foreach corner,$(VIEW_CORNERS),$(ACS8)/handoff/tcm_chip_$(corner).lib) \
	    $(ACS8)/handoff/pinout.rst $(ACS8)/spares.rst handoff/acs8/

# Spare cells of the final layout by region, with the check that every spare
# input is on a tie cell of its group and every spare output is open
SPARES_ARGS = --placed $(ACS8)/4_place.def --lef $(CELL_LEF) --settings acs8/settings.tcl

acs8-spares: acs8-backend
	python3 scripts/spares_table.py --def $(ACS8)/final.def $(SPARES_ARGS) --out $(ACS8)/spares.rst

# the check must fail on a layout where a spare's output drives a net
acs8-spares-test: acs8-backend
	rm -rf $(ACS8)/bad/spares && mkdir -p $(ACS8)/bad/spares
	sed -e '0,/^    - spare_00_low0 /s//    - spare_00_low0 ( spare_00_nand2_1 Y ) /' $(ACS8)/final.def > $(ACS8)/bad/spares/final.def
	! python3 scripts/spares_table.py --def $(ACS8)/bad/spares/final.def $(SPARES_ARGS) --out $(ACS8)/bad/spares/spares.rst \
	    > $(ACS8)/bad/spares/run.log 2>&1
	grep -q '^FAIL spares: spare_00_nand2_1/Y' $(ACS8)/bad/spares/run.log
	@echo "acs8-spares-test: the check fails on a spare output that drives a net"

acs8-checks: acs8-handoff
	$(ACS8_MAKE) -k finish-checks

acs8-tests: acs8-handoff
	$(ACS8_MAKE) -k finish-tests

acs8-image: acs8-backend
	$(ACS8_MAKE) $(ACS8)/final.png $(ACS8)/4_place.png

# Sign-off of the derivative and the project's checks on its layout
acs8-signoff: acs8-handoff acs8-spares
	status=0; \
	signoff run signoff/tcm_chip_acs8.toml -D build=$(ACS8) $(SIGNOFF_ARGS) --out $(ACS8_SIGNOFF) || status=1; \
	$(ACS8_MAKE) -k finish-checks finish-tests || status=1; \
	$(MAKE) --no-print-directory acs8-spares-test || status=1; \
	exit $$status

# The derivative's RTL against release 1.2.1's bench, in CI: lock, design
# description, every bench run, coverage and mutants
acs8-function: $(ACS8_SRC)/patched
	signoff run signoff/tcm_chip_acs8.toml --only lock,design,bench,coverage,mutants --out build/signoff/acs8_function -j $(THREADS)

# in CI: the function checks, and the flow through global placement with
# its checks, sign-off's early run and equivalence
acs8-ci: acs8-function acs8-place
	$(ACS8_MAKE) early equiv equiv-test
include acs8/acs8_faults.mk

# IR maps of the derivative's layout and its placed and routed pictures into
# runs/, after make acs8-signoff
acs8-record:
	test -f $(ACS8)/ir_maps/ir_maps.rst -a -f $(ACS8)/4_place.png -a -f $(ACS8)/final.png
	for rail in vdd vss; do cp $(ACS8)/ir_maps/ir_maps_$$rail.png runs/acs8_ir_maps_$$rail.png; done
	sed -e 's/ir_maps_\(vdd\|vss\)\.png/acs8_ir_maps_\1.png/' -e 's/make ir-maps-record/make acs8-record/' \
	    $(ACS8)/ir_maps/ir_maps.rst > runs/acs8_ir_maps.rst
	cp $(ACS8)/4_place.png runs/acs8_placed.png
	cp $(ACS8)/final.png runs/acs8_routed.png
include acs8/spare_map.mk
