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
# Two fences a tile, one for each band between its SRAM strips, so that each
# unit stays on the side of the strip where its macros' pins and its
# partners are. A single fence over the whole tile let the placer spill ACS
# cells and their clock-gate enables over the inner decision strip into the
# symbol band, and global routing then took those nets round the strip
# (setup -1.4 ns at a clock gate and -1.9 ns of reset recovery). The ACS
# band takes the ACS array, the subset metrics that feed it, the
# decision-bank wrappers, whose macros face it, and the traceback, which
# reads all four banks' words; the symbol band takes the symbol-buffer
# wrappers, the tile control, the reslicer, the packer and the tile's own
# registers. The strips' gaps stay outside both, for routing and repair
# buffers. The fences stop short of the core's west edge, where the ring's
# straps leave too few horizontal tracks for the ACS band's wires (global
# routing overflowed there by 8 tracks an edge).
#
# East of the strips the bands run on to the core's east margin wherever the
# keep-out leaves room: tile 0's ACS and symbol bands and tile 1's symbol
# band. Around the strips' east ends the bands also meet without a macro in
# between, which gives the nets that cross the inner strip a third passage.
set acs_units {u_acs u_acs_rst u_bmu u_bmu_rst u_decbank0 u_decbank1 u_decbank2 u_decbank3 u_traceback u_traceback_rst}
set tile_width [expr {$strip_west + 2 * $macro_width + $strip_gap + $macro_halo}]
set west_margin 20.0
set east_margin 10.0
set band_east [expr {$core_w - $east_margin}]
set keepout_west [expr {$keepout_x - $core_x}]
set regions {}
foreach tile {0 1} {
    lassign [dict get $tile_strips $tile] tile_upper_y tile_symbol_y
    set band_boxes [dict create \
        acs [list [expr {$outer_y + $macro_height}] $tile_upper_y] \
        symbol [list [expr {$tile_upper_y + $macro_height}] $tile_symbol_y]]
    foreach band {acs symbol} {
        lassign [dict get $band_boxes $band] low high
        if {$tile == 1} {
            lassign [list [expr {$core_h - $high}] [expr {$core_h - $low}]] low high
        }
        set east [expr {$band_east}]
        if {$high > $keepout_y - $core_y} { set east $keepout_west }
        lappend regions u_tile${tile}_$band [list [list $west_margin $low $east $high]]
    }
}

# top-level regions, by data flow
# The link receiver, input FIFO and splitter take the west of the channel,
# next to the input link's pads. BIST sits in the middle of the channel, the
# shortest reach to all 13 macros. The reorder buffer and the link
# transmitter take the reorder SRAM's cell band and the block east of tile
# 0's strips, next to the output link's pads. The SPI slave and the
# registers take the corner east of tile 0's outer strip, nearest the SPI
# pads. Reset and clock control stay free: fenced into that corner, the core
# reset reached the tiles through 40 buffers (5.5 ns), while the placer puts
# its synchronizers near the middle of their loads.
set channel_low [lindex $tile_heights 0]
set channel_high [expr {$core_h - [lindex $tile_heights 1]}]
set reorder_top [expr {$channel_low + $reorder_band}]
set sram_west [expr {$core_w - $macro_halo - $dual_width - $macro_halo}]
set strips_east [expr {$tile_width + $macro_halo}]
set west_channel 700.0
set outer_east [expr {$strip_west + 2 * $macro_width + $outer_gap + $macro_halo}]
set top_units [dict create \
    u_top_west {u_link_rx u_in_fifo u_splitter} \
    u_top_bist {u_mbist} \
    u_top_east {u_reorder u_link_tx} \
    u_top_control {u_spi u_regs}]
lappend regions \
    u_top_west [list [list $west_margin $channel_low $west_channel $channel_high]] \
    u_top_bist [list [list $west_channel $reorder_top $sram_west $channel_high]] \
    u_top_east [list [list $sram_west $channel_low $band_east $reorder_top] \
        [list $strips_east $symbol_y $band_east $channel_low]] \
    u_top_control [list [list $outer_east 0.0 $band_east $macro_height]]

set groups [dict create]
foreach {name boxes} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region {*}[lmap value [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] [expr {$core_x + $x1}] [expr {$core_y + $y1}]] {expr {round($value * $dbu)}}]
    }
    dict set groups $name [odb::dbGroup_create $region $name]
    dict set members $name 0
}
# The tile's own gates, outside its units, go to the band that holds most of
# the cells that they connect to. In the symbol band by default, those
# between traceback registers crossed the inner strip twice, and global
# routing took them round the strip by a different way in every round
# (about 0.46 pF and 1.8 ns on one such net).
proc tile_unit_band {inst acs_units} {
    set votes [dict create acs 0 symbol 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            if {[regexp {^u_core[./]u_tile[01][./](u_[^./]+)[./]} [[$other getInst] getName] -> unit]} {
                dict incr votes [expr {$unit in $acs_units ? "acs" : "symbol"}]
            }
        }
    }
    expr {[dict get $votes acs] > [dict get $votes symbol] ? "acs" : "symbol"}
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_core[./]u_tile([01])[./](u_[^./]+)[./]} $name -> tile unit]} {
        set region u_tile${tile}_[expr {$unit in $acs_units ? "acs" : "symbol"}]
    } elseif {[regexp {^u_core[./]u_tile([01])[./]} $name -> tile]} {
        set region u_tile${tile}_[tile_unit_band $inst $acs_units]
    } elseif {[regexp {^u_core[./](u_[^./]+)[./]} $name -> unit] && ![string match *clk_mux* $name]} {
        set region ""
        dict for {top units} $top_units {
            if {$unit in $units} { set region $top }
        }
        if {$region eq ""} continue
    } else {
        continue
    }
    [dict get $groups $region] addInst $inst
    dict incr members $region
}
foreach {name boxes} $regions {
    puts "region $name: [dict get $members $name] cells in $boxes"
    if {[dict get $members $name] == 0} { error "region $name has no cells" }
}

check_macros
save_stage 1_floorplan
