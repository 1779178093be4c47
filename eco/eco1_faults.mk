# Faults planted in ECO 1's logic, each of which one bench run must catch
# (make eco1-faults, outside CI), included by eco/eco1.mk

.PHONY: eco1-faults

ECO1_FAULTS := $(ECO1)/faults
ECO1_FAULT_PATCHES := $(sort $(wildcard eco/eco1/faults/*.patch))
ECO1_FAULT_NAMES := $(basename $(notdir $(ECO1_FAULT_PATCHES)))

# A run still going after this is taken as hung.
ECO1_FAULT_SECONDS := 300

# the kit's models of the cells and pads that the RTL instantiates
ECO1_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_CELL_MODELS := $(ECO1_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ECO1_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(ECO1_KIT)/sg13g2_io/verilog/sg13g2_io.v

# $(call eco1_copy,FOLDER): the patched RTL and bench copied into FOLDER, with
# a file list of the design description's RTL and bench files there
eco1_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(1)/ && \
    { printf '%s\n' $(ECO1_CELL_MODELS) && \
      python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"], sep="\n")' \
          eco/eco1/design.json | sed -e 's|^$(ECO1_SRC)/|$(1)/|'; } > $(1)/files.f

# $(call eco1_bench_run,FOLDER,PLUSARGS,LOGNAME): one bench run on the copy in
# FOLDER, which prints passed, failed or why it did not run. Only the bench's
# own verdict counts, so a crash, a compile error or a missing tool is never
# taken as a catch.
eco1_bench_run = status=0; \
    timeout $(ECO1_FAULT_SECONDS) $(call bench_sim,$(1)/files.f,tcm_chip_tb,$(2),$(1)/$(3).log) < /dev/null || status=$$?; \
    if [ $$status = 0 ] && grep -qx 'BENCH PASS' $(1)/$(3).log && ! grep -q 'BENCH FAIL' $(1)/$(3).log; then echo passed; \
    elif [ $$status != 0 ] && grep -qx 'BENCH FAIL' $(1)/$(3).log; then echo failed; \
    elif [ $$status = 124 ]; then echo "did not run (time-out)"; \
    else echo "did not run (exit $$status)"; fi

# bench run of a fault, from its patch's line "Bench run: PLUSARGS"
eco1_fault_run = sed -n -e 's/^Bench run: //p' $(1) /dev/null

# Each fault in a copy of its own
# A row of its outcome: fault, bench run, outcome, verdict, seconds
$(ECO1_FAULTS)/%/outcome: eco/eco1/faults/%.patch $(ECO1_SRC)/patched FORCE
	@$(call eco1_copy,$(@D))
	@plusargs=$$($(call eco1_fault_run,$<)); start=$$(date +%s); \
	if [ -z "$$plusargs" ]; then outcome="no bench run named"; \
	elif ! patch -p1 -s --fuzz=0 -d $(@D) < $< > $(@D)/patch.log 2>&1; then outcome="patch does not apply"; \
	else outcome=$$($(call eco1_bench_run,$(@D),$$plusargs,run)); fi; \
	if [ "$$outcome" = failed ]; then verdict=caught; else verdict="not caught"; fi; \
	printf '%s\t%s\t%s\t%s\t%s\n' $* "$$plusargs" "$$outcome" "$$verdict" $$(( $$(date +%s) - start )) | tee $@

# Every bench run that a fault names, once on the unfaulted copy, where it
# must pass, so that a broken bench cannot make every fault look caught
$(ECO1_FAULTS)/reference/outcome: $(ECO1_FAULT_PATCHES) $(ECO1_SRC)/patched FORCE
	@$(call eco1_copy,$(@D))
	@$(call eco1_fault_run,$(ECO1_FAULT_PATCHES)) | sort -u > $(@D)/runs.txt
	@: > $@; \
	while read -r plusargs; do \
	    name=$$(echo $$plusargs | tr -d + | tr ' ' ,); start=$$(date +%s); \
	    outcome=$$($(call eco1_bench_run,$(@D),$$plusargs,$$name)); \
	    if [ "$$outcome" = passed ]; then verdict=passes; else verdict="does not pass"; fi; \
	    printf 'no fault\t%s\t%s\t%s\t%s\n' "$$plusargs" "$$outcome" "$$verdict" $$(( $$(date +%s) - start )) | tee -a $@; \
	done < $(@D)/runs.txt

eco1-faults: $(ECO1_FAULTS)/reference/outcome $(ECO1_FAULT_NAMES:%=$(ECO1_FAULTS)/%/outcome)
	@cat $^ > $(ECO1_FAULTS)/summary.tsv
	@awk -F '\t' -v faults=$(words $(ECO1_FAULT_NAMES)) ' \
	    BEGIN { printf "\n%-30s %-16s %-24s %-14s %s\n", "fault", "bench run", "outcome", "verdict", "s" } \
	    { printf "%-30s %-16s %-24s %-14s %s\n", $$1, $$2, $$3, $$4, $$5 } \
	    $$4 == "caught" { caught++ } \
	    $$4 == "passes" { references++ } \
	    $$4 != "caught" && $$4 != "passes" { bad++ } \
	    END { \
	        if (faults == 0 || references == 0) bad++; \
	        printf "eco1-faults: %d of %d faults caught, %d runs without a fault passed: %s\n", \
	            caught, faults, references, bad ? "FAIL" : "PASS"; \
	        exit bad > 0 \
	    }' $(ECO1_FAULTS)/summary.tsv | tee $(ECO1_FAULTS)/summary.txt
