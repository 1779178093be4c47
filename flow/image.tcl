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
# Instances that match a name pattern are marked by a box on TopMetal2
# around each, 4 um wider on every side, since the picture has no highlights.
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer TopMetal2]
    set margin [expr {4 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![string match $::env(IMAGE_MARK) [$inst getName]]} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}
save_image -resolution 2.0 $::env(IMAGE_FILE)
