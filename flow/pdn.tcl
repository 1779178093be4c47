# tcm_chip power grid: core ring, TopMetal mesh, Metal5 over the SRAM strips

source [file join [file dirname [info script]] setup.tcl]
read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ACS bands, between the decision strips of each tile
proc macro_box {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $path [$inst getName]]} { return [$inst getBBox] }
    }
    error "no macro at $path"
}
set acs_bands {}
foreach tile {0 1} {
    set outer [macro_box "^u_core\[./\]u_tile$tile\[./\]u_decbank0\[./\]"]
    set inner [macro_box "^u_core\[./\]u_tile$tile\[./\]u_decbank2\[./\]"]
    if {[$outer yMin] < [$inner yMin]} {
        lappend acs_bands [list [$outer yMax] [$inner yMin]]
    } else {
        lappend acs_bands [list [$inner yMax] [$outer yMin]]
    }
}

# The TopMetal1 straps are laid at half pitch everywhere and every second
# pair is held off outside the ACS bands by temporary obstructions, because
# the grid generator has no straps of their own for part of the core.
set core [$block getCoreArea]
set top1 [[ord::get_db_tech] findLayer TopMetal1]
set half [expr {$top1_pitch / 2}]
set held {}
set reach [expr {round(($ring_offset + 2 * $ring_width + $ring_spacing) * $dbu)}]
set edges [list [expr {[$core yMin] - $reach}]]
foreach band $acs_bands { lappend edges {*}$band }
lappend edges [expr {[$core yMax] + $reach}]
for {set x [expr {[$core xMin] / double($dbu) + $top1_offset + $half}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $top1_pitch}]} {
    set left [expr {round(($x - $top1_width - 1.0) * $dbu)}]
    set right [expr {round(($x + $half / 2 + $top1_width + 1.0) * $dbu)}]
    foreach {low high} $edges {
        if {$high > $low} { lappend held [odb::dbObstruction_create $block $top1 $left $low $right $high] }
    }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $half -offset $top1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across each macro onto its Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $held { odb::dbObstruction_destroy $obstruction }

# checks
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/2_pdn.$net.rpt
}
check_macros
save_stage 2_pdn
