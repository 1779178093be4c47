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
