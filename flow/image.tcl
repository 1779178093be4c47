# picture of a stage's DEF; the layout tool's own database is not read here

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(IO_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Without the grid's wires, which would hide the cells, unless asked for.
if {![info exists ::env(IMAGE_GRID)] || !$::env(IMAGE_GRID)} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -resolution 2.0 $::env(IMAGE_FILE)
