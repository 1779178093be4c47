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

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# One TopMetal1 pitch over the whole core. The ACS bands once had twice as
# many straps, but every strap drops a via stack from Metal1 that takes
# Metal2 to Metal5 tracks from the densest wiring of the chip, and the drop
# there was a fifth of its limit.
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across each macro onto its Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# checks
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/2_pdn.$net.rpt
}
check_macros
save_stage 2_pdn
