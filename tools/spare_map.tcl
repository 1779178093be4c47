# gatesyn script: an ECO patch module mapped onto the spare cell kinds alone
# usage: gatesyn tools/spare_map.tcl PATCH.v OUT.v [KINDS [LIBERTY]]
# KINDS: spare kinds left out of the map, to try another use of the mix
# LIBERTY: a copy of the slow Liberty whose cell areas are scaled by kind,
# so that the map is steered towards the kinds that a group has many of

lassign $argv source out_file left_out liberty
if {$liberty eq ""} { set liberty $::env(SLOW_CELL_LIB) }

set_thread_count $::env(THREADS)
read_liberty $liberty
read_lef -tech $::env(TECH_LEF)

# spare kinds of a group, and the ties that hold their inputs
set spare_cells {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1
    sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1
}
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set_dont_use *
set usable [lmap cell $spare_cells { if {$cell in $left_out} continue; set cell }]
unset_dont_use [concat $usable $tie_cells]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# A cell set dont_use stays as the source places it, also under -rebuild
# cells. The patch's other kinds are therefore read as models of their
# function, written from the Liberty file, so that they are built anew.
set models_file [file rootname $out_file].models.v
write_cell_models $models_file.all
set handle [open $models_file.all]
set models [read $handle]
close $handle
set kept {}
foreach model [split [string map {endmodule \x01} $models] \x01] {
    if {![regexp {module\s+(\w+)} $model -> cell]} continue
    if {$cell ni $usable && $cell ni $tie_cells} { lappend kept "[string trim $model]\nendmodule" }
}
set handle [open $models_file w]
puts $handle [join $kept "\n"]
close $handle
file delete $models_file.all

# The new registers stay as the patch places them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild cells

read_rtl -library kinds -build_library kinds $models_file
read_rtl -top patch $source
link_design patch
synthesize -effort high -goal area

write_netlist -flat $out_file
report_cell_usage -flat > [file rootname $out_file].cells.rpt
report_design_area >> [file rootname $out_file].cells.rpt
