# The spare group's mix checked against ECO 1, the one functional change
# made so far: its patch mapped onto the spare kinds alone, whole and by
# place of the change, then steered by what a group holds, with the fewest
# groups that hold each part (make acs8-spare-map), included by acs8/acs8.mk

.PHONY: acs8-spare-map acs8-spare-map-test

ECO1_SPARES := $(ECO1)/spares
SPARE_GROUP := sg13g2_nand2_1=2 sg13g2_nor2_1=2 sg13g2_inv_1=2 sg13g2_mux2_1=2 sg13g2_a21oi_1=1 \
    sg13g2_o21ai_1=1 sg13g2_xor2_1=1 sg13g2_buf_4=1 sg13g2_sdfrbpq_1=1
ECO1_SPARE_PARTS := patch patch_map patch_regs
ECO1_SPARE_PLACES := patch_map patch_regs

# groups that each part must fit in once steered
ECO1_SPARE_GROUPS_patch := 7
ECO1_SPARE_GROUPS_patch_map := 4
ECO1_SPARE_GROUPS_patch_regs := 2
ECO1_SPARE_GROUPS_joined := 5

comma := ,

# $(call spare_equiv,PATCH,NETLIST,LOG)
spare_equiv = TMPDIR=/tmp yosys -q -l $(3) -p "read_liberty -ignore_miss_func $(SLOW_CELL_LIB); \
    read_verilog $(1); rename patch gold; read_verilog $(2); rename patch gate; \
    miter -equiv -flatten -ignore_gold_x gold gate miter; hierarchy -top miter; async2sync; \
    sat -verify -prove trigger 0 -set-init-zero -tempinduct miter" > /dev/null

# the cells that the patch adds, as a module, with the places they serve
$(ECO1_SPARES)/patch.v: $(ECO1)/edits.tcl scripts/spare_map.py
	mkdir -p $(ECO1_SPARES)
	python3 scripts/spare_map.py extract --patch $(ECO1)/edits.tcl --lib $(SLOW_CELL_LIB) --out $@ \
	    --report $(ECO1_SPARES)/units.txt --place map=u_core.u_splitter,u_core.u_spi --place regs=u_core.u_regs

# each part mapped onto the spare kinds by area alone, and proved equal
$(ECO1_SPARES)/counts.md: $(ECO1_SPARES)/patch.v $(SPARE_MAP_SCRIPT) scripts/spare_map.py
	for part in $(ECO1_SPARE_PARTS); do \
	    $(call spare_map,$(ECO1_SPARES)/$$part.v,$(ECO1_SPARES)/$$part.mapped.v,$(ECO1_SPARES)/$$part.map.log) \
	        || { tail -5 $(ECO1_SPARES)/$$part.map.log; exit 1; }; \
	    $(call spare_equiv,$(ECO1_SPARES)/$$part.v,$(ECO1_SPARES)/$$part.mapped.v,$(ECO1_SPARES)/$$part.equiv.log) \
	        || { echo "$$part: the mapped netlist differs from the patch"; exit 1; }; \
	done
	python3 scripts/spare_map.py count --lib $(SLOW_CELL_LIB) --group $(SPARE_GROUP) \
	    --netlist $(foreach part,$(ECO1_SPARE_PARTS),$(part)=$(ECO1_SPARES)/$(part).mapped.v) --report $@

# each part mapped with the kinds weighted by what a group holds
$(ECO1_SPARES)/%.fit.v: $(ECO1_SPARES)/patch.v $(SPARE_MAP_SCRIPT) scripts/spare_map.py
	rm -rf $(ECO1_SPARES)/$*.fit.rounds
	python3 scripts/spare_map.py fit --lib $(SLOW_CELL_LIB) --group $(SPARE_GROUP) --map "$(SPARE_MAP_COMMAND)" \
	    --patch $(ECO1_SPARES)/$*.v --out $@ --report $(ECO1_SPARES)/$*.fit.md
	$(call spare_equiv,$(ECO1_SPARES)/$*.v,$@,$(ECO1_SPARES)/$*.fit.equiv.log) \
	    || { echo "$*: the steered netlist differs from the patch"; rm -f $@; exit 1; }
	python3 scripts/spare_map.py fits --lib $(SLOW_CELL_LIB) --group $(SPARE_GROUP) \
	    --groups $(ECO1_SPARE_GROUPS_$*) --netlist $*=$@ || { rm -f $@; exit 1; }

# The places mapped apart and joined hold the whole patch in fewer groups
# than the whole mapped at once.
$(ECO1_SPARES)/joined.v: $(foreach part,$(ECO1_SPARE_PLACES),$(ECO1_SPARES)/$(part).fit.v)
	python3 scripts/spare_map.py join --whole $(ECO1_SPARES)/patch.v --out $@ \
	    --part $(foreach part,$(ECO1_SPARE_PLACES),$(part)=$(ECO1_SPARES)/$(part).v$(comma)$(ECO1_SPARES)/$(part).fit.v)
	$(call spare_equiv,$(ECO1_SPARES)/patch.v,$@,$(ECO1_SPARES)/joined.equiv.log) \
	    || { echo "the joined places differ from the patch"; rm -f $@; exit 1; }
	python3 scripts/spare_map.py fits --lib $(SLOW_CELL_LIB) --group $(SPARE_GROUP) --groups $(ECO1_SPARE_GROUPS_joined) \
	    --sum joined --netlist $(foreach part,$(ECO1_SPARE_PLACES),$(part)=$(ECO1_SPARES)/$(part).fit.v) || { rm -f $@; exit 1; }

$(ECO1_SPARES)/fit.md: $(ECO1_SPARES)/counts.md $(foreach part,$(ECO1_SPARE_PARTS),$(ECO1_SPARES)/$(part).fit.v) $(ECO1_SPARES)/joined.v
	python3 scripts/spare_map.py count --lib $(SLOW_CELL_LIB) --group $(SPARE_GROUP) \
	    --netlist $(foreach part,$(ECO1_SPARE_PARTS),$(part)=$(ECO1_SPARES)/$(part).fit.v) --report $@
	python3 scripts/spare_map.py substitute --lib $(SLOW_CELL_LIB) --group $(SPARE_GROUP) \
	    --netlist $(foreach part,$(ECO1_SPARE_PARTS),$(part)=$(ECO1_SPARES)/$(part).mapped.v $(part)_fit=$(ECO1_SPARES)/$(part).fit.v) \
	    --report $(ECO1_SPARES)/substitute.md
	cat $@

acs8-spare-map: $(ECO1_SPARES)/fit.md

# the fit check must fail with one group fewer than the input map needs
acs8-spare-map-test: $(ECO1_SPARES)/patch_map.fit.v
	! python3 scripts/spare_map.py fits --lib $(SLOW_CELL_LIB) --group $(SPARE_GROUP) \
	    --groups $$(( $(ECO1_SPARE_GROUPS_patch_map) - 1 )) --netlist patch_map=$< > $(ECO1_SPARES)/fit_test.log 2>&1
	grep -q 'over the inventory' $(ECO1_SPARES)/fit_test.log
	@echo "acs8-spare-map-test: the fit check fails with one group fewer"
