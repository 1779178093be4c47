# tcm_chip spare cell groups for metal-only changes, sourced by place.tcl
# between global and detailed placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents: kind, cell, count, tie
# Each tie cell drives whole cells and at most eight inputs, the library's
# fanout limit. The flip-flop's reset goes to a tie-high of its own.
set spare_kinds {
    nand2 sg13g2_nand2_1 2 low0
    nor2 sg13g2_nor2_1 2 low0
    mux2 sg13g2_mux2_1 2 low1
    inv sg13g2_inv_1 2 low1
    aoi21 sg13g2_a21oi_1 1 low2
    oai21 sg13g2_o21ai_1 1 low2
    xor2 sg13g2_xor2_1 1 low2
    buf sg13g2_buf_4 1 low3
    flop sg13g2_sdfrbpq_1 1 low3
}
set spare_ties {low0 sg13g2_tielo L_LO low1 sg13g2_tielo L_LO low2 sg13g2_tielo L_LO low3 sg13g2_tielo L_LO high0 sg13g2_tiehi L_HI}

# cells of each unit, by centre in um
set unit_cells [dict create]
foreach {unit changes} $spare_changes { dict set unit_cells $unit {} }
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set dot [string last . $name]
    if {$dot < 0} continue
    set unit [string range $name 0 [expr {$dot - 1}]]
    if {![dict exists $unit_cells $unit]} continue
    set box [$inst getBBox]
    dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Manhattan distance from a point to the nearest cell of a list
proc reach_of {x y cells} {
    set best 1e9
    foreach cell $cells {
        lassign $cell cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

# free room by bin
# Each group goes into a bin of the standard-cell rows, away from the SRAMs,
# their halos and the keep-out, where the placed cells leave most room, so
# that legalization moves as few cells as it can.
set bin_size 25.0
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set bins_x [expr {int(([$core xMax] - [$core xMin]) / double($dbu) / $bin_size)}]
set bins_y [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $bin_size)}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set used [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set i [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x) / $bin_size)}]
    set j [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_y) / $bin_size)}]
    dict incr used "$i $j" [expr {[$box getDX] * [$box getDY]}]
}
set bins {}
for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
        set x0 [expr {$core_x + $i * $bin_size}]
        set y0 [expr {$core_y + $j * $bin_size}]
        set free 1
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x0 + $bin_size > $bx0 && $y0 < $by1 && $y0 + $bin_size > $by0} { set free 0; break }
        }
        if {!$free} continue
        set area [expr {[dict exists $used "$i $j"] ? [dict get $used "$i $j"] / double($dbu) / $dbu : 0.0}]
        lappend bins [list $x0 $y0 $area]
    }
}

# groups by unit
# Units that need the most changes go first. A unit counts every group
# already within reach of one of its cells and gets the rest in bins within
# spare_anchor_radius of the median of its cells and within reach of one of
# them, so that the groups sit in the unit's core. Of those bins it takes the
# ones that reach the most other units still short of groups, emptiest
# first, each group in a bin of its own while there are enough.
set order [lsort -integer -decreasing -index 1 [lmap {unit changes} $spare_changes { list $unit $changes }]]
set short [dict create]
set sample [dict create]
foreach entry $order {
    lassign $entry unit changes
    set cells [dict get $unit_cells $unit]
    if {![llength $cells]} { error "spares: unit $unit has no placed cells" }
    dict set short $unit [expr {$changes * $spare_groups_per_change}]
    set step [expr {max(1, [llength $cells] / 400)}]
    set picked {}
    for {set index 0} {$index < [llength $cells]} {incr index $step} { lappend picked [lindex $cells $index] }
    dict set sample $unit $picked
}
set group_area 0.0
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}
foreach {tie master pin} $spare_ties { set group_area [expr {$group_area + [master_area $master]}] }
foreach {kind master count tie} $spare_kinds { set group_area [expr {$group_area + $count * [master_area $master]}] }
set groups {}
set plan {}
foreach entry $order {
    lassign $entry unit changes
    set cells [dict get $unit_cells $unit]
    set mx [median [lmap cell $cells { lindex $cell 0 }]]
    set my [median [lmap cell $cells { lindex $cell 1 }]]
    set demand [expr {$changes * $spare_groups_per_change}]
    set added [dict get $short $unit]
    if {$added <= 0} {
        lappend plan [format "%-28s %d changes %3d groups wanted, all within %.0f um" $unit $changes $demand $spare_reach]
        continue
    }
    set candidates {}
    set best_score 0
    foreach entry_bin $bins {
        lassign $entry_bin x0 y0 area
        set x [expr {$x0 + $bin_size / 2}]
        set y [expr {$y0 + $bin_size / 2}]
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance > $spare_anchor_radius || [reach_of $x $y [dict get $sample $unit]] > $spare_reach} continue
        set reached {}
        dict for {other missing} $short {
            if {$missing > 0 && [reach_of $x $y [dict get $sample $other]] <= $spare_reach} { lappend reached $other }
        }
        if {$unit ni $reached} { lappend reached $unit }
        if {[llength $reached] > $best_score} {
            set best_score [llength $reached]
            set candidates {}
        }
        if {[llength $reached] == $best_score} { lappend candidates [list $area $distance $x0 $y0 $reached] }
    }
    if {![llength $candidates]} { error "spares: no free bin within $spare_anchor_radius um of the median of $unit" }
    set places {}
    for {set k 0} {$k < $added} {incr k} {
        set candidates [lsort -real -index 1 $candidates]
        set candidates [lsort -real -index 0 $candidates]
        lassign [lindex $candidates 0] area distance x0 y0 reached
        lset candidates 0 0 [expr {$area + $bin_size * $bin_size}]
        lappend groups [list $x0 $y0 $unit]
        foreach other $reached { dict set short $other [expr {max(0, [dict get $short $other] - 1)}] }
        lappend places [format "(%.0f, %.0f)" $x0 $y0]
    }
    lappend plan [format "%-28s %d changes %3d groups wanted, %3d added in bins at %s, also within %.0f um of %s" \
        $unit $changes $demand $added [join [lsort -unique $places] " "] $spare_reach [join [lsearch -all -inline -not $reached $unit] ", "]]
}

# cells of each group
# A group is laid out in two rows from its bin's corner, groups that share a
# bin one above the other, for the legalizer to settle.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spare_area 0.0
set counts [dict create]
set in_bin [dict create]
set index 0
foreach group $groups {
    lassign $group gx gy unit
    set k [expr {[dict exists $in_bin "$gx $gy"] ? [dict get $in_bin "$gx $gy"] : 0}]
    dict set in_bin "$gx $gy" [expr {$k + 1}]
    set name [format spare_%02d $index]
    set nets [dict create]
    foreach {tie master pin} $spare_ties {
        dict set nets $tie [odb::dbNet_create $block ${name}_$tie]
    }
    set x [expr {$gx + 1.0}]
    set y [expr {$gy + (2 * $k) * $row_height + 1.0}]
    set slot 0
    set cells {}
    foreach {tie master pin} $spare_ties {
        lappend cells [list tie_$tie $master [list $pin [dict get $nets $tie]]]
    }
    foreach {kind master count tie} $spare_kinds {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list ${kind}_$copy $master $tie]
        }
    }
    set widths {0.0 0.0}
    foreach cell $cells {
        lassign $cell suffix master_name tie
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        set line [expr {$slot % 2}]
        $inst setLocation [expr {round(($x + [lindex $widths $line]) * $dbu)}] [expr {round(($y + $line * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        lset widths $line [expr {[lindex $widths $line] + [$master getWidth] / double($dbu)}]
        incr slot
        if {[string match tie_* $suffix]} {
            lassign $tie pin net
            [$inst findITerm $pin] connect $net
            $inst setDoNotTouch 1
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                $iterm connect [dict get $nets [expr {$pin eq "RESET_B" ? "high0" : $tie}]]
            }
            # The tree builder stops on a dont_touch flip-flop, so the spare
            # flip-flops stay free and repair leaves them for their tied nets.
            if {$master_name ne "sg13g2_sdfrbpq_1"} { $inst setDoNotTouch 1 }
            dict incr counts $master_name
        }
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    dict for {tie net} $nets { $net setDoNotTouch 1 }
    incr index
}
global_connect

set handle [open $build/spares.plan w]
puts $handle "[llength $groups] spare groups, $spare_groups_per_change a change, reach $spare_reach um"
puts $handle [join $plan \n]
dict for {master count} $counts { puts $handle [format "%-20s %4d" $master $count] }
puts $handle [format "area %.1f um2 with the tie cells" $spare_area]
close $handle
puts "spares: [llength $groups] groups, [format %.1f $spare_area] um2"
puts [join $plan \n]
