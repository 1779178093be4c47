# tcm_chip global placement, timing-driven in func

source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_scan.odb
read_mode $::env(SDC) func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Where the settings ask for it, the placer also spreads cells from the
# gcells that its routing estimate finds over capacity.
if {$place_routability} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}

# spare cell groups, where the settings ask for them
if {$spare_groups_per_change > 0} {
    source [file join [file dirname [info script]] spares.tcl]
}

# Buffers that timing repair adds during placement can land on the keep-out,
# whose blockage only the spreading sees, so they are moved out to its
# nearer edge.
set block [ord::get_db_block]
set keepout [lindex [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] ? "" : [$blockage getBBox]}
}] 0]
if {$keepout eq ""} { error "no keep-out blockage" }
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$keepout xMin] || [$box yMax] <= [$keepout yMin]} continue
    set west [expr {[$box xMax] - [$keepout xMin]}]
    set south [expr {[$box yMax] - [$keepout yMin]}]
    if {$west < $south} {
        $inst setLocation [expr {[$keepout xMin] - [$box dx]}] [$box yMin]
    } else {
        $inst setLocation [$box xMin] [expr {[$keepout yMin] - [$box dy]}]
    }
    incr moved
}
puts "keep-out: $moved cells moved out"

# electrical and setup repair on placement parasitics, then legal rows
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
join_regions
detailed_placement

# Legalization moves some repaired cells far from where repair put them, so
# setup is repaired once more on the legal rows.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_regions
detailed_placement
check_placement
estimate_parasitics -placement

report_design_area
check_macros
check_supplies
save_stage 4_place
