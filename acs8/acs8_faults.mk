# Faults planted in the derivative's RTL that the assertions of tcm_acs
# (read before write, select copies) must stop in the chip-level bench (make
# acs8-faults, outside CI), included by acs8/acs8.mk

.PHONY: acs8-faults

ACS8_FAULTS := $(ACS8)/faults
ACS8_FAULT_PATCHES := $(sort $(wildcard acs8/faults/*.patch))
ACS8_FAULT_NAMES := $(basename $(notdir $(ACS8_FAULT_PATCHES)))

# A run still going after this is taken as hung.
ACS8_FAULT_SECONDS := 300

# the kit's models of the cells and pads that the RTL instantiates
ACS8_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACS8_CELL_MODELS := $(ACS8_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ACS8_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(ACS8_KIT)/sg13g2_io/verilog/sg13g2_io.v

# $(call acs8_copy,FOLDER): the derivative's RTL and bench copied into FOLDER,
# with a file list of its design description's RTL and bench files there
acs8_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ACS8_SRC)/rtl $(ACS8_SRC)/tb $(1)/ && \
    { printf '%s\n' $(ACS8_CELL_MODELS) && \
      python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"], sep="\n")' \
          acs8/design.json | sed -e 's|^$(ACS8_SRC)/|$(1)/|'; } > $(1)/files.f

# $(call acs8_bench_run,FOLDER,PLUSARGS,LOGNAME,ASSERTION): one bench run on
# the copy in FOLDER, ended by its first error, which prints passed, stopped
# (the run ended on the named assertion of a tcm_acs instance before the
# bench gave a verdict of its own), failed on the bench's own verdict, ended
# otherwise, or why it did not run. A crash, a compile error or a missing
# tool is never taken as a stop.
acs8_bench_run = status=0; \
    timeout $(ACS8_FAULT_SECONDS) $(call bench_sim_first_error,$(1)/files.f,tcm_chip_tb,$(2),$(1)/$(3).log) < /dev/null || status=$$?; \
    if [ $$status = 0 ] && grep -qx 'BENCH PASS' $(1)/$(3).log && ! grep -qi 'assert' $(1)/$(3).log; then echo passed; \
    elif [ $$status = 124 ]; then echo "did not run (time-out)"; \
    elif [ $$status != 0 ] && [ -n "$(4)" ] && grep -q "u_acs\.$(4)\$$" $(1)/$(3).log && ! grep -q 'BENCH PASS\|BENCH FAIL' $(1)/$(3).log; then echo stopped; \
    elif [ $$status != 0 ] && grep -q 'BENCH FAIL' $(1)/$(3).log; then echo failed; \
    else echo "ended otherwise (exit $$status)"; fi

# a patch's header line "NAME: VALUE"
acs8_fault_line = sed -n -e 's/^$(2): //p' $(1) /dev/null

# Each fault in a copy of its own
# A row of its outcome: fault, bench run, assertion, outcome, verdict, seconds
$(ACS8_FAULTS)/%/outcome: acs8/faults/%.patch $(ACS8_SRC)/patched FORCE
	@$(call acs8_copy,$(@D))
	@plusargs=$$($(call acs8_fault_line,$<,Bench run)); assertion=$$($(call acs8_fault_line,$<,Stops at)); start=$$(date +%s); \
	if [ -z "$$plusargs" ] || [ -z "$$assertion" ]; then outcome="no bench run or assertion named"; \
	elif ! patch -p1 -s --fuzz=0 -d $(@D) < $< > $(@D)/patch.log 2>&1; then outcome="patch does not apply"; \
	else outcome=$$($(call acs8_bench_run,$(@D),$$plusargs,run,$$assertion)); fi; \
	if [ "$$outcome" = stopped ]; then verdict=caught; else verdict="not caught"; fi; \
	printf '%s\t%s\t%s\t%s\t%s\t%s\n' $* "$$plusargs" "$$assertion" "$$outcome" "$$verdict" $$(( $$(date +%s) - start )) | tee $@

# Every bench run that a fault names, once on the unfaulted copy, where it
# must pass with no assertion message
$(ACS8_FAULTS)/reference/outcome: $(ACS8_FAULT_PATCHES) $(ACS8_SRC)/patched FORCE
	@$(call acs8_copy,$(@D))
	@$(call acs8_fault_line,$(ACS8_FAULT_PATCHES),Bench run) | sort -u > $(@D)/runs.txt
	@: > $@; \
	while read -r plusargs; do \
	    name=$$(echo $$plusargs | tr -d + | tr ' ' ,); start=$$(date +%s); \
	    outcome=$$($(call acs8_bench_run,$(@D),$$plusargs,$$name,)); \
	    if [ "$$outcome" = passed ]; then verdict=passes; else verdict="does not pass"; fi; \
	    printf 'no fault\t%s\t-\t%s\t%s\t%s\n' "$$plusargs" "$$outcome" "$$verdict" $$(( $$(date +%s) - start )) | tee -a $@; \
	done < $(@D)/runs.txt

acs8-faults: $(ACS8_FAULTS)/reference/outcome $(ACS8_FAULT_NAMES:%=$(ACS8_FAULTS)/%/outcome)
	@cat $^ > $(ACS8_FAULTS)/summary.tsv
	@awk -F '\t' -v faults=$(words $(ACS8_FAULT_NAMES)) ' \
	    BEGIN { printf "\n%-22s %-12s %-30s %-24s %-12s %s\n", "fault", "bench run", "assertion", "outcome", "verdict", "s" } \
	    { printf "%-22s %-12s %-30s %-24s %-12s %s\n", $$1, $$2, $$3, $$4, $$5, $$6 } \
	    $$5 == "caught" { caught++ } \
	    $$5 == "passes" { references++ } \
	    $$5 != "caught" && $$5 != "passes" { bad++ } \
	    END { \
	        if (faults == 0 || references == 0) bad++; \
	        printf "acs8-faults: %d of %d faults stopped by their assertion, %d runs without a fault passed: %s\n", \
	            caught, faults, references, bad ? "FAIL" : "PASS"; \
	        exit bad > 0 \
	    }' $(ACS8_FAULTS)/summary.tsv | tee $(ACS8_FAULTS)/summary.txt
