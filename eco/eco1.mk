# ECO 1, the input symbol map: the patched copy of the RTL and bench,
# included by the top Makefile

.PHONY: eco1-src eco1-synth eco1 eco1-function eco1-gds eco1-handoff eco1-handoff-copy eco1-checks eco1-tests eco1-signoff eco1-image eco1-nets eco1-ir-maps-record

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)

# The frozen RTL and bench are copied and the patches applied to the copy.
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard rtl/* tb/* tb/models/*)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	sed -e 's|^rtl/|$(ECO1_SRC)/rtl/|' rtl/files.f > $(ECO1_SRC)/files.f
	touch $@

eco1-src: $(ECO1_SRC)/patched

# resynthesis of the patched copy, with the release's script and constraints
ECO1_STAMPS := $(ECO1)/stamps
ECO1_LOGS := $(ECO1)/logs
ECO1_NETLIST := $(ECO1)/synth/tcm_chip.v

$(ECO1_STAMPS)/synth.sum: $(ECO1_SRC)/patched FORCE
	@mkdir -p $(ECO1_STAMPS)
	@{ echo "$(TOOL_VERSIONS) threads=$(THREADS) $(DONT_USE_CELLS)"; \
	   sha256sum $(ECO1_SRC)/files.f $(shell sed -e 's|//.*||' $(ECO1_SRC)/files.f 2>/dev/null) $(SYNTH_SCRIPT) $(SDC) $(KIT_VIEWS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the ECO synthesis changed"; fi

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth.sum
	@mkdir -p $(ECO1)/synth $(ECO1_LOGS)
	$(call synthesize,$(ECO1_SRC)/files.f,$(SDC),$(ECO1)/synth,$(ECO1_LOGS)/synth.log)

eco1-synth: $(ECO1_NETLIST)

# The patch: the changed cones of the new netlist as edits of the release's
# routed netlist
ECO1_LIBS := $(SLOW_CELL_LIB) $(SLOW_IO_LIB) $(SLOW_MACRO_LIBS)

# The release's layout comes from the top Makefile's build folder.
RELEASE := $(BUILD)

ECO1_CONES := $(ECO1)/cones
ECO1_CONE_ARGS = --routed $(RELEASE)/final.v --new $(ECO1_NETLIST) --lib $(ECO1_LIBS) \
    --scan-cell sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --ignore 'scan_out*' --prefix eco1_ --rewire-depth 6

# First the copied cones, each as a module of its own, then their timing
# budgets on the release's routed database, their resynthesis against those
# budgets, and the edits with the resynthesised cones in place.
$(ECO1_CONES)/copied: $(RELEASE)/final.v $(ECO1_NETLIST) flow/eco_cones.py
	rm -rf $(ECO1_CONES) && mkdir -p $(ECO1_CONES) $(ECO1_LOGS)
	python3 flow/eco_cones.py $(ECO1_CONE_ARGS) --tcl $(ECO1_CONES)/copied.tcl --report $(ECO1_CONES)/copied.txt \
	    --write-cones $(ECO1_CONES) > $(ECO1_LOGS)/cones.log 2>&1 || { tail -5 $(ECO1_LOGS)/cones.log; exit 1; }
	touch $@

$(ECO1_CONES)/budgets: $(ECO1_CONES)/copied $(RELEASE)/9_eco.odb flow/eco_arrivals.tcl
	FLOW_BUILD=$(ECO1_CONES) ECO_START_DB=$(RELEASE)/9_eco.odb ECO_START_SPEF=$(RELEASE)/9_eco.slow.spef \
	    ECO_CONES=$(ECO1_CONES) $(call layout,flow/eco_arrivals.tcl,$(ECO1_LOGS)/budgets.log) || { tail -5 $(ECO1_LOGS)/budgets.log; exit 1; }
	touch $@

$(ECO1_CONES)/resynthesised: $(ECO1_CONES)/budgets $(CONE_SYNTH_SCRIPT)
	for ports in $(ECO1_CONES)/*.ports; do \
	    cone=$${ports%.ports}; \
	    $(call synthesize_cone,$$cone.v,$$cone.sdc,$$cone.syn.v,$$cone.syn.log) || { tail -5 $$cone.syn.log; exit 1; }; \
	done
	touch $@

$(ECO1)/edits.tcl: $(ECO1_CONES)/resynthesised
	python3 flow/eco_cones.py $(ECO1_CONE_ARGS) --read-cones $(ECO1_CONES) \
	    --tcl $@ --report $(ECO1)/edits.txt > $(ECO1_LOGS)/edits.log 2>&1 || { tail -5 $(ECO1_LOGS)/edits.log; exit 1; }

# The ECO stage on the release's routed database, in a session of its own
$(ECO1_STAMPS)/eco.sum: $(ECO1)/edits.tcl $(RELEASE)/9_eco.odb FORCE
	@mkdir -p $(ECO1_STAMPS)
	@{ echo "$(TOOL_VERSIONS) threads=$(THREADS)"; \
	   sha256sum $(ECO1)/edits.tcl $(RELEASE)/9_eco.odb $(RELEASE)/scan_chains.txt $(SDC) $(BACKEND_COMMON) flow/clock_nets.tcl flow/eco_patch.tcl flow/ring_space.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the ECO stage changed"; fi

$(ECO1)/eco1.odb: $(ECO1_STAMPS)/eco.sum
	FLOW_BUILD=$(ECO1) ECO_STAGE=eco1 ECO_START_DB=$(RELEASE)/9_eco.odb ECO_EDITS=$(ECO1)/edits.tcl \
	    ECO_CHAINS_IN=$(RELEASE)/scan_chains.txt $(call layout,flow/eco_patch.tcl,$(ECO1_LOGS)/eco1.log)

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/scan_chains.txt: $(ECO1)/eco1.odb

eco1: $(ECO1)/eco1.odb

# GDS, hand-off views and the project's checks of the ECO's layout
# Sign-off's output folder goes on the command line, because flow/finish.mk
# sets the release's.
ECO1_SIGNOFF := build/signoff/tcm_chip_eco1
ECO1_FINISH = $(MAKE) --no-print-directory -f eco/eco1_finish.mk SIGNOFF_OUT=$(ECO1_SIGNOFF)

eco1-gds: $(ECO1)/eco1.odb
	$(ECO1_FINISH) gds

eco1-handoff: eco1-gds
	$(ECO1_FINISH) handoff

eco1-checks: eco1-handoff
	$(ECO1_FINISH) -k finish-checks

eco1-tests: eco1-handoff
	$(ECO1_FINISH) -k finish-tests

# LEF and Liberty views of release 1.2, held to the built ones by sign-off
eco1-handoff-copy: eco1-handoff
	mkdir -p handoff/eco1
	cp $(ECO1)/handoff/tcm_chip.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1)/handoff/tcm_chip_$(corner).lib) handoff/eco1/

# Sign-off of the ECO and the project's checks on its layout
eco1-signoff: $(ECO1_NETLIST) eco1-handoff eco1-nets
	status=0; \
	signoff run signoff/tcm_chip_eco1.toml -D build=$(ECO1) $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF) || status=1; \
	$(ECO1_FINISH) -k finish-checks finish-tests || status=1; \
	exit $$status

# The patched RTL against its bench, in CI: lock, design description, every
# bench run
eco1-function: $(ECO1_SRC)/patched
	signoff run signoff/tcm_chip_eco1.toml --only lock,design,bench --out build/signoff/eco1_function -j $(THREADS)

# The nets whose wires the ECO changed, sorted into new nets, nets whose pins
# changed and ripped-up neighbours, for the run record
$(ECO1)/nets.txt: $(ECO1)/eco1.odb $(RELEASE)/final.def scripts/eco_nets.py
	python3 scripts/eco_nets.py --start $(RELEASE)/final.def --final $(ECO1)/final.def --out $@

eco1-nets: $(ECO1)/nets.txt

# IR maps of the ECO's layout into runs/, beside release 1.1's, after
# make eco1-signoff
eco1-ir-maps-record:
	test -f $(ECO1)/ir_maps/ir_maps.rst
	for rail in vdd vss; do cp $(ECO1)/ir_maps/ir_maps_$$rail.png runs/eco1_ir_maps_$$rail.png; done
	sed -e 's/ir_maps_\(vdd\|vss\)\.png/eco1_ir_maps_\1.png/' -e 's/make ir-maps-record/make eco1-ir-maps-record/' \
	    $(ECO1)/ir_maps/ir_maps.rst > runs/eco1_ir_maps.rst

# picture of the ECO's layout with its cells marked, for the run record
$(ECO1)/eco1_cells.png: $(ECO1)/eco1.odb $(RELEASE)/final.def scripts/eco_image.py
	python3 scripts/eco_image.py --start $(RELEASE)/final.def --final $(ECO1)/final.def --patch $(ECO1)/edits.txt \
	    --lef $(MACRO_LEFS) --title "ECO 1 on release 1.1's layout, $(LAYOUT_RUN)" --out $@

eco1-image: $(ECO1)/eco1_cells.png

# planted faults of the new logic against their bench runs, outside CI
include eco/eco1_faults.mk
