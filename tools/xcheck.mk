# Four-state simulation of a netlist, included by flow/finish.mk

# $(call xcheck_sim,FILELIST,TOP,LOG): the kit's cell models without their
# specify blocks, so that the netlist runs from X with zero delays.
# FUNCTIONAL picks the SRAMs' behavioural models.
xcheck_sim = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) +define+FUNCTIONAL > $(3) 2>&1
