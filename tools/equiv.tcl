# laypnr script: netlist of a database for the equivalence check

read_db $::env(EQUIV_DB)
write_verilog -remove_cells $::env(EQUIV_PHYSICAL_CELLS) $::env(EQUIV_NETLIST)
