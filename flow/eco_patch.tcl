# Functional ECO on a routed database: the edits of flow/eco_cones.py, placed
# and routed incrementally, then repaired on the extraction

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set stage $::env(ECO_STAGE)
file delete $build/$stage.figures
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_modes {func bist shift}
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Every cell of the release keeps its place and size: the patch and repair
# only add cells, so the frozen placement holds.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] 1
}

# Odb keeps brackets escaped in names.
proc odb_name {name} {
    string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet $name] }
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# The edit commands of the patch
set added {}
set new_registers {}
set removed_cells 0
set touched [dict create]

proc eco_add_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} { error "eco: net $name exists" }
}

proc eco_add_inst {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [odb_name $name]]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    lappend ::added $inst
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [find_net $net_name]
    $iterm connect $net
    dict set ::touched $net 1
}

proc eco_disconnect {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set ::touched $net 1 }
    $iterm disconnect
}

proc eco_add_register {name q_net} {
    eco_connect $name Q $q_net
    lappend ::new_registers [find_inst $name]
}

proc eco_remove_inst {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched $net 1 }
    }
    odb::dbInst_destroy $inst
    incr ::removed_cells
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $added] cells added, $removed_cells removed, [llength $new_registers] new registers"

# Nets that only the removed cells drove or read
foreach net [dict keys $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $net
        odb::dbNet_destroy $net
    }
}

# Placement targets
# A new register goes where the cells that feed it are. Any other new cell
# goes to its loads, or to its sources where its loads are new as well; a
# few passes settle cells that drive one another. The middle of all the
# cells on its nets was tried and is worse: the map's cells then stand
# halfway between the register file and the splitter, with long wires on
# both sides (setup -5.56 ns before repair, against -1.20 ns).
proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set targets [dict create]
proc neighbours {inst side} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {$side eq "out" && ![$iterm isOutputSignal]} continue
        if {$side eq "in" && ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc mean_place {cells} {
    set x 0
    set y 0
    set count 0
    foreach other $cells {
        if {[dict exists $::targets $other]} {
            lassign [dict get $::targets $other] ox oy
        } elseif {[$other isPlaced]} {
            lassign [cell_center $other] ox oy
        } else {
            continue
        }
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr count
    }
    if {$count == 0} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}

for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        if {$inst in $new_registers} {
            set place [mean_place [neighbours $inst in]]
        } else {
            set place [mean_place [neighbours $inst out]]
            if {$place eq ""} { set place [mean_place [neighbours $inst in]] }
        }
        if {$place ne ""} { dict set targets $inst $place }
    }
}
foreach inst $added {
    if {![dict exists $targets $inst]} { error "eco: no place found for [$inst getName]" }
    lassign [dict get $targets $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Clock and scan of the new registers
# Each new flop takes the clock, scan enable and reset of the nearest
# register of its module, and joins the scan chain right after it, so that
# its clock comes from that register's leaf and the scan hops stay short.
# Chain lines hold escaped names, so they are split as text, not as lists.
proc fields {line} { regexp -all -inline {\S+} $line }

proc chain_index {lines name} {
    set index 0
    foreach line $lines {
        if {[lindex [fields $line] 0] eq $name} { return $index }
        incr index
    }
    error "eco: $name is in no chain"
}

set chains_file $::env(ECO_CHAINS_IN)
set handle [open $chains_file]
set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

proc nearest_register {inst} {
    regexp {^(.*)\.[^.]+$} [$inst getName] -> module
    lassign [dict get $::targets $inst] x y
    set best ""
    set best_distance 1e18
    foreach line $::chain_lines {
        if {[string match #* $line] || [string match chain* $line]} continue
        lassign [fields $line] name master tree role
        if {![string match "$module.*" $name] || $role ne "rising"} continue
        set other [[ord::get_db_block] findInst $name]
        if {$other eq "NULL" || $other in $::new_registers} continue
        lassign [cell_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no register of $module in a chain" }
    return $best
}

# The clock comes from the nearest register of the module whose leaf still
# has room under the fanout limit of 8.
proc clock_source {inst} {
    regexp {^(.*)\.[^.]+$} [$inst getName] -> module
    lassign [dict get $::targets $inst] x y
    set best ""
    set best_distance 1e18
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match "$module.*" [$other getName]] || $other in $::new_registers} continue
        set clock [$other findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[llength [loads_of [$clock getNet]]] >= $::fanout_limit} continue
        lassign [cell_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no clock leaf of $module has room for [$inst getName]" }
    return $best
}

set previous ""
foreach inst $new_registers {
    set neighbour [expr {$previous eq "" ? [nearest_register $inst] : $previous}]
    foreach pin {SCE RESET_B} {
        [$inst findITerm $pin] disconnect
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched $net 1
    }
    set clock [[[clock_source $inst] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    dict set touched $clock 1

    # chain: neighbour -> inst -> the cell that followed the neighbour. The
    # hop may pass hold buffers, which then stay in front of the new flop.
    set q_net [[$neighbour findITerm Q] getNet]
    set index [chain_index $chain_lines [$neighbour getName]]
    set follower [lindex [fields [lindex $chain_lines [expr {$index + 1}]]] 0]
    if {$follower eq "" || [string match chain* $follower]} { error "eco: [$neighbour getName] ends a chain" }
    set follower_inst [find_inst $follower]
    set scan_pin [$follower_inst findITerm SCD]
    if {$scan_pin eq "NULL"} { set scan_pin [$follower_inst findITerm D] }
    set hop_net [$scan_pin getNet]
    set net $hop_net
    while {$net ne $q_net} {
        set source [driver_of $net]
        if {$source eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$source getInst] getMaster] getName]]} {
            error "eco: the scan path from [$neighbour getName] to $follower was not found"
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    $scan_pin disconnect
    $scan_pin connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $hop_net
    dict set touched $hop_net 1
    dict set touched [[$inst findITerm Q] getNet] 1
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "[$inst getName] [[$inst getMaster] getName] core rising"]
    puts "eco: [$inst getName] follows [$neighbour getName] in its chain and takes its clock [[[$inst findITerm CLK] getNet] getName]"
    set previous $inst
}

# Chain list with the new flops, lengths counted again
set chain_start {}
set lengths [dict create]
set current ""
foreach line $chain_lines {
    if {[regexp {^chain (\d+)} $line -> current]} continue
    if {[string match #* $line] || $current eq ""} continue
    if {[lindex [fields $line] 3] eq "rising"} { dict incr lengths $current }
}
set handle [open $build/scan_chains.txt w]
puts $handle "# tcm_chip scan chains in shift order after the ECO, written by flow/eco_patch.tcl"
foreach line [lrange $chain_lines 1 end] {
    if {[regexp {^chain (\d+) (.*) length \d+$} $line -> number rest]} {
        set line "chain $number $rest length [dict get $lengths $number]"
    }
    puts $handle $line
}
close $handle
figure chain_lengths [join [lmap key [lsort [dict keys $lengths]] {dict get $lengths $key}] /]

# Legal places for the new cells, every other cell locked
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize

# The touched nets lose their wires and are routed again.
proc reroute {} {
    foreach net [dict keys $::touched] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    filler_placement sg13g2_fill_*
    global_connect
    check_supplies
    detailed_route -output_drc $::build/$::stage.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    decap_to_fill
    global_connect
}
reroute
set rerouted [dict size $touched]
set patch_nets $touched

# Repair on the extraction
# Repair adds buffers and sizes cells, and moves, removes and rebuilds none.
# A start cell that it sizes stays where it stands, so the new size is kept
# only where it fits there: inside its row and region, clear of its
# neighbours and of blockages. Elsewhere the old size comes back. Buffers
# alone took 131 cells on the splitter's pop and FIFO multiplexer nets,
# whose cells could not be sized.
proc boxes_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_inside {inner outer} {
    expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] >= [lindex $outer 1] && [lindex $inner 2] <= [lindex $outer 2] && [lindex $inner 3] <= [lindex $outer 3]}
}

proc fits_in_place {inst} {
    set block [ord::get_db_block]
    set box [box_of $inst]
    set in_row 0
    foreach row [$block getRows] {
        if {[box_inside $box [box_of $row]]} { set in_row 1; break }
    }
    if {!$in_row} { return 0 }
    foreach blockage [$block getBlockages] {
        if {[boxes_overlap $box [box_of $blockage]]} { return 0 }
    }
    set group [$inst getGroup]
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            set area [box_of $boundary]
            set member [expr {$group ne "NULL" && [lindex [$region getGroups] 0] eq $group}]
            if {$member && ![box_inside $box $area]} { return 0 }
            if {!$member && [boxes_overlap $box $area]} { return 0 }
        }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || [string match sg13g2_fill_* [[$other getMaster] getName]]} continue
        set other_box [box_of $other]
        if {[lindex $other_box 1] >= [lindex $box 3] || [lindex $other_box 3] <= [lindex $box 1]} continue
        if {[boxes_overlap $box $other_box]} { return 0 }
        if {[[$other getMaster] isBlock]} {
            set halo [$other getHalo]
            if {$halo ne "NULL" && [boxes_overlap $box [list [expr {[lindex $other_box 0] - [$halo xMin]}] [expr {[lindex $other_box 1] - [$halo yMin]}] [expr {[lindex $other_box 2] + [$halo xMax]}] [expr {[lindex $other_box 3] + [$halo yMax]}]]]} {
                return 0
            }
        }
    }
    return 1
}

set resized_total 0
# Slew, capacitance and fanout misses at cell pins. Macro and pad pins are
# left out: the SRAM outputs carry a zero limit that no wire meets, and the
# output pads face the board's load.
proc electrical_misses {} {
    tee -variable said {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set block [ord::get_db_block]
    set count 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $said] {
        if {![regexp {^(.*)/[^/]+$} $pin -> name]} { incr count; continue }
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ([[$inst getMaster] isBlock] || [[$inst getMaster] isPad])} continue
        incr count
    }
    return $count
}

set setup_margin 0.02
set hold_margin 0.03
extract_corners
set setup [measure {report_worst_slack -max -digits 3}]
set hold [measure {report_worst_slack -min -digits 3}]
figure setup_wns_patched $setup
figure hold_wns_patched $hold
write_db $build/${stage}_patched.odb
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
set last_electrical -1
set buffer_only 0
for {set round 1} {$round <= 6} {incr round} {
    set electrical [electrical_misses]
    if {$setup >= $setup_margin && $hold >= $hold_margin && ($electrical == 0 || $electrical == $last_electrical)} break
    set last_electrical $electrical
    puts [format "eco round %d: setup %.3f hold %.3f, %d electrical misses" $round $setup $hold $electrical]
    set touched [dict create]
    set known [dict create]
    foreach inst [$block getInsts] {
        dict set known [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    }
    remove_fillers
    global_route -start_incremental
    if {$electrical > 0} {
        # Only the patch's nets are open to repair_design. Elsewhere it
        # buffers the release's slew margins (SRAM outputs, tile 1), and the
        # router then rips up the neighbours of those buffers.
        set held {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $patch_nets $net]} continue
            set open 0
            foreach iterm [$net getITerms] {
                if {![dict exists $start_cells [[$iterm getInst] getName]]} { set open 1; break }
            }
            if {$open} continue
            $net setDoNotTouch 1
            lappend held $net
        }
        repair_design
        foreach net $held { $net setDoNotTouch 0 }
    }
    # Hold repair only where hold misses, so that the patch stays small.
    # Once sizing in place gains nothing more, start cells keep their size and
    # the last misses get buffers.
    if {$buffer_only} {
        foreach inst [$block getInsts] {
            if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
        }
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffer_removal -skip_gate_cloning \
            -skip_pin_swap -skip_remap
    }
    if {$hold < $hold_margin} { repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -hold_missed_only }
    set kept 0
    set restored 0
    # Repair legalizes the cells that it sizes, so each start cell first
    # goes back to where it stood.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || ![dict exists $known $name]} continue
        lassign [dict get $known $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
        if {$master eq [$inst getMaster]} continue
        if {[fits_in_place $inst]} {
            incr kept
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
            }
        } else {
            # kept at its size from now on, so that the next round buffers
            $inst swapMaster $master
            $inst setDoNotTouch 1
            incr restored
        }
    }
    incr resized_total $kept
    puts "eco round $round: $kept start cells sized in place, $restored sizes taken back for want of room"
    set fresh {}
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend fresh $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
            }
        }
    }
    puts "eco round $round: [llength $fresh] cells added by repair"
    if {$kept == 0 && [llength $fresh] == 0} { set buffer_only 1 }
    legalize
    reroute
    incr rerouted [dict size $touched]
    extract_corners
    set setup [measure {report_worst_slack -max -digits 3}]
    set hold [measure {report_worst_slack -min -digits 3}]
}

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
figure start_cells_resized $resized_total
figure rerouted_nets $rerouted
figure electrical_misses [electrical_misses]
figure setup_wns $setup
figure hold_wns $hold
figure drc_violations [drc_count $build/$stage.drc.rpt]
tee -variable said {check_antennas}
if {![regexp {([0-9]+) net(s)? violat} $said -> antennas]} { error "the antenna check gave no count" }
figure antenna_nets $antennas

# The ECO's metal change beside the patch: the core ring's TopMetal2 sides
# spaced for wide lines (flow/ring_space.tcl), then both supply nets checked
# for shapes cut off from the rest of the grid.
source [file join [file dirname [info script]] ring_space.tcl]
figure ring_sides_spaced [space_top2_ring 5.0]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/$stage.$net.rpt
}

save_stage $stage
write_def $build/final.def
write_verilog $build/final.v
