# Synthesis and layout tools, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# versions, part of every stage's content stamp
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | tail -1; $(LAYPNR) -version 2>&1 | tail -1)

# synthesis: $(call synthesize,FILELIST,SDC,OUTDIR,LOG)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# layout step: $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -exit $(1) > $(2) 2>&1

# the tools' own files that a stage reads
SYNTH_SCRIPT := tools/synth.tcl
CONE_SYNTH_SCRIPT := tools/cone_synth.tcl

# an ECO patch mapped onto the spare cell kinds: $(call spare_map,PATCH,NETLIST,LOG)
SPARE_MAP_SCRIPT := tools/spare_map.tcl
spare_map = $(GATESYN) $(SPARE_MAP_SCRIPT) $(1) $(2) > $(3) 2>&1
# the map command that the fit search steers, given PATCH OUT KINDS LIBERTY
SPARE_MAP_COMMAND := $(GATESYN) $(SPARE_MAP_SCRIPT)

# resynthesis of one ECO cone against its timing budget:
# $(call synthesize_cone,CONE,SDC,NETLIST,LOG)
synthesize_cone = $(GATESYN) $(CONE_SYNTH_SCRIPT) $(1) $(2) $(3) > $(4) 2>&1

# simulator
POPPY ?= poppy

# one bench run from the project's root: $(call bench_sim,FILELIST,TOP,PLUSARGS,LOG)
# The kit's cell models run without their specify blocks. The simulator exits
# with 1 on $error or a failed assertion.
# The kit's pad models end on `timescale 1ns/10ps, which would carry into the
# RTL and bench after them and round the core clock's half period to 3.64 ns
# (7.280 ns, throughput read 0.1% high), so every file runs at 1ns/1ps, as in
# sign-off's simulator.
POPPY_TIME := --timescale-override 1ns/1ps
bench_sim = $(POPPY) sim -f $(1) --top $(2) -nospecify $(POPPY_TIME) --threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1

# the same run ended by its first error, such as a failed assertion, as
# sign-off's simulator ends on one: $(call bench_sim_first_error,FILELIST,TOP,PLUSARGS,LOG)
bench_sim_first_error = $(POPPY) sim -f $(1) --top $(2) -nospecify $(POPPY_TIME) --threads $(THREADS) --build-threads $(THREADS) \
    --stop-after-errors 1 $(3) > $(4) 2>&1

# equivalence of a layout stage with the RTL
EQCHECK ?= eqcheck

# layout cells without logic, left out of the netlist that is checked
EQUIV_PHYSICAL_CELLS := bondpad_70x70 sg13g2_Corner sg13g2_Filler*

# netlist of a database: $(call write_netlist,ODB,NETLIST,LOG)
write_netlist = EQUIV_DB=$(1) EQUIV_NETLIST=$(2) EQUIV_PHYSICAL_CELLS='$(EQUIV_PHYSICAL_CELLS)' \
    $(LAYPNR) -exit tools/equiv.tcl > $(3) 2>&1

# reference of the RTL without some outputs: $(call reference,FILELIST,PORTS,OUT,LOG)
# --all-boxes keeps the pads that nothing reads yet (scan_in), as synthesis
# does by set_dont_touch, or they have no partner in the check.
reference = $(GATESYN) ref --top tcm_chip $(foreach lib,$(SLOW_CELL_LIB) $(SLOW_IO_LIB) $(SLOW_MACRO_LIBS),--lib $(lib)) \
    --all-boxes $(foreach port,$(2),--remove-port $(port)) --threads $(THREADS) \
    -o $(3) --findings $(basename $(3)).findings $(shell sed -e 's|//.*||' $(1)) > $(4) 2>&1

# check of a netlist against the reference: $(call equiv,NETLIST,REFERENCE,STAGES,PORTS,RUNDIR,OPTIONS)
equiv = python3 tools/equiv.py --eqcheck $(EQCHECK) --netlist $(1) --reference $(2) --stages $(3) --remove-port $(4) --run $(5) \
    --template tools/equiv.yaml --lib $(SLOW_CELL_LIB) $(SLOW_IO_LIB) $(SLOW_MACRO_LIBS) \
    --clock $(EQUIV_CLOCKS) --constant $(EQUIV_CONSTANTS) --threads $(THREADS) --budget $(EQUIV_BUDGET) $(6)
