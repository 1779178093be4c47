# tcm_chip floorplan: die, pad ring, macros, keep-out and tile regions

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design

# cells of the synthesized netlist by top instance, pads and macros included
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set unit tcm_chip
    if {[string match u_pad_* $name]} {
        set unit pads
    } elseif {![regexp {^(u_core[./]u_[^./]+)[./]} $name -> unit] && [string match u_core* $name]} {
        set unit u_core
    }
    dict incr counts $unit
}
set handle [open $build/synth_cells.txt w]
puts $handle "total [llength [[ord::get_db_block] getInsts]]"
foreach unit [lsort [dict keys $counts]] { puts $handle "$unit [dict get $counts $unit]" }
close $handle

read_mode $::env(SDC) func
source $platform/setRC.tcl

# die and core
set core_low [expr {$io_offset + $io_length + $core_gap}]
set core_high [expr {$core_low + $core_side}]
initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high]
source [file join [file dirname [info script]] tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# pad ring
source [file join [file dirname [info script]] pads.tcl]

# macros
source [file join [file dirname [info script]] macros.tcl]

# keep-out for the process monitor, closed to cells and to every routing
# layer, on the row and site grid so that no row is left partly under it
set keepout_x [expr {$core_x + floor(($core_w - $keepout_side) / 0.48) * 0.48}]
set keepout_y [expr {$core_y + floor(($core_h - $keepout_side) / 3.78) * 3.78}]
set keepout [list $keepout_x $keepout_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# rows beside the keep-out end at its west edge
set keepout_left [expr {round($keepout_x * $dbu)}]
set keepout_bottom [expr {round($keepout_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $keepout_bottom || [$box xMax] <= $keepout_left} continue
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    set sites [expr {($keepout_left - $x) / $site_width}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
    }
}

# tile regions
# Fences, so that each tile's logic stays between its own strips and the top
# level keeps to the channel, the east block and the space by the keep-out.
# The fences stop short of the core's west edge, where the ring's straps
# leave too few horizontal tracks for the ACS band's wires (global routing
# overflowed there by 8 tracks an edge).
set tile_width [expr {2 * ($macro_width + $macro_halo) + $strip_gap}]
set west_margin 20.0
foreach tile {0 1} {
    set low [expr {$tile == 0 ? 0.0 : $core_h - $tile_height}]
    set box [list [expr {$core_x + $west_margin}] [expr {$core_y + $low}] [expr {$core_x + $tile_width}] [expr {$core_y + $low + $tile_height}]]
    set region [odb::dbRegion_create $block u_tile$tile]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region u_tile$tile]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp "^u_core\[./\]u_tile$tile\[./\]" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "region u_tile$tile: $members cells in $box"
    if {$members == 0} { error "region u_tile$tile has no cells" }
}

check_macros
save_stage 1_floorplan
