# macro placement: three SRAM strips a tile and the reorder SRAM in the channel

set single RM_IHPSG13_1P_256x48_c2_bm_bist
set dual RM_IHPSG13_2P_256x32_c2_bm_bist
set lib_master [[ord::get_db] findMaster $single]
set macro_width [expr {double([$lib_master getWidth]) / $dbu}]
set macro_height [expr {double([$lib_master getHeight]) / $dbu}]
set dual_master [[ord::get_db] findMaster $dual]
set dual_width [expr {double([$dual_master getWidth]) / $dbu}]
set dual_height [expr {double([$dual_master getHeight]) / $dbu}]

# Finds the one instance of a master whose path matches the pattern.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master at $pattern: [llength $found] instances"
    }
    return [lindex $found 0]
}

# Places a macro at core coordinates on the site grid, with its halo.
proc put_macro {inst x y orient} {
    set x [expr {$::core_x + floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {$::core_y + floor($y / 3.78 + 1e-6) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [lrepeat 4 $::macro_halo]
}

# Strips from the tile's outer edge inward: decision banks 0 and 1 with pins
# facing in, the ACS band, banks 2 and 3 with pins facing the ACS band, the
# symbol band, and the symbol buffers with pins facing the symbol band. R0
# puts the pins on the south edge, MX on the north edge.
# Each tile's height: the equal split of the core less the channel, or,
# where the settings give the tiles' ACS band heights, the strips and bands
# stacked from the core's edge, with the channel taking what is left.
if {$acs_band_0 == 0 && $acs_band_1 == 0} {
    set tile_height [expr {($core_h - $channel_height) / 2}]
    set tile_heights [list $tile_height $tile_height]
} else {
    set tile_heights [lmap band [list $acs_band_0 $acs_band_1] {
        expr {3 * $macro_height + $band + $symbol_band + $macro_halo}
    }]
}
set tile_height [lindex $tile_heights 0]
set west_x $strip_west
set east_x [expr {$strip_west + $macro_width + $strip_gap}]
# The outer strips' pins face the ACS band and no net has to cross them, so
# their gap is only the two halos, which keeps tile 1's outer strip clear
# of the keep-out.
set outer_east_x [expr {$strip_west + $macro_width + $outer_gap}]
set outer_y 0.0
# strip heights of each tile, counted from the core's edge that the tile
# stands on
set tile_strips [dict create]
foreach tile {0 1} {
    set height [lindex $tile_heights $tile]
    set tile_symbol_y [expr {$height - $macro_halo - $macro_height}]
    set tile_upper_y [expr {$tile_symbol_y - $symbol_band - $macro_height}]
    dict set tile_strips $tile [list $tile_upper_y $tile_symbol_y]
    puts [format "strips of tile %d: ACS band %.2f um, symbol band %.2f um" $tile \
        [expr {$tile_upper_y - $outer_y - $macro_height}] $symbol_band]
}
lassign [dict get $tile_strips 0] upper_y symbol_y
set acs_band [expr {$upper_y - $outer_y - $macro_height}]

# tile 1 is tile 0 mirrored about the centre channel, with its own heights
foreach tile {0 1} {
    lassign [dict get $tile_strips $tile] tile_upper_y tile_symbol_y
    set strips [list \
        decbank0 $west_x $outer_y MX decbank1 $outer_east_x $outer_y MX \
        decbank2 $west_x $tile_upper_y R0 decbank3 $east_x $tile_upper_y R0 \
        symbuf0 $west_x $tile_symbol_y R0 symbuf1 $east_x $tile_symbol_y R0]
    foreach {name x y orient} $strips {
        set inst [find_macro $single "^u_core\[./\]u_tile$tile\[./\]u_$name\[./\]"]
        if {$tile == 1} {
            set y [expr {$core_h - $y - $macro_height}]
            set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
        }
        put_macro $inst $x $y $orient
    }
}

# reorder SRAM at the east end of the channel, pins south onto its cell band
set inst [find_macro $dual "^u_core\[./\]u_reorder\[./\]"]
put_macro $inst [expr {$core_w - $macro_halo - $dual_width}] [expr {$tile_height + $reorder_band + $macro_halo}] R0

# no rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
