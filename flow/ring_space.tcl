# The core ring's TopMetal2 sides, spaced for wide TopMetal2 lines.
#
# The ring of flow/pdn.tcl runs two 10 um lines 3 um apart on each layer.
# On TopMetal2, the south and north sides, that breaks the kit's space
# beside a line wider than 5.0 um over a run of more than 50.0 um, 5.0 um
# (SG13G2 layout rules, section TopMetal2, rule TM2.bR). TopMetal1 has no
# such rule. space_top2_ring moves the outer line of each TopMetal2 side
# away from the core until the gap is the space given, and with it the vias
# to TopMetal1 on it and the ends of the TopMetal1 lines that meet it there
# (the ring's west and east sides and the stripes of the outer ring's net).
# Only metal moves; the rings' nets and everything inside the core stay.

proc ring_space_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc space_top2_ring {space_um} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set space [expr {round($space_um * $dbu)}]
    set top1 [$tech findLayer TopMetal1]
    set top2 [$tech findLayer TopMetal2]
    set core [$block getCoreArea]
    set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]

    # the TopMetal2 ring lines of both supply nets, by side
    set sides [dict create south {} north {}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top2 || [$box getWireShapeType] ne "RING"} continue
                set side [expr {[$box yMax] < $core_mid ? "south" : "north"}]
                dict lappend sides $side [list $box $swire]
            }
        }
    }

    set moved 0
    foreach side {south north} {
        set lines [dict get $sides $side]
        if {[llength $lines] != 2} {
            error "ring space: [llength $lines] TopMetal2 ring lines on the $side side, not 2"
        }
        # the outer line is the one farther from the core
        set lines [lsort -integer -index 1 [lmap line $lines {list $line [[lindex $line 0] yMin]}]]
        if {$side eq "south"} {
            lassign [lindex $lines 0 0] outer swire
            set inner [lindex $lines 1 0 0]
            set gap [expr {[$inner yMin] - [$outer yMax]}]
            set step [expr {-($space - $gap)}]
            set end [$outer yMin]
        } else {
            lassign [lindex $lines 1 0] outer swire
            set inner [lindex $lines 0 0 0]
            set gap [expr {[$outer yMin] - [$inner yMax]}]
            set step [expr {$space - $gap}]
            set end [$outer yMax]
        }
        if {$gap >= $space} {
            puts [format "ring space: %s side, TopMetal2 gap %.2f um, kept" $side [expr {double($gap) / $dbu}]]
            continue
        }
        set centre [expr {([$outer yMin] + [$outer yMax]) / 2}]
        lassign [ring_space_box $outer] x1 y1 x2 y2
        set vias {}
        set ends {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {[lindex [$box getViaXY] 1] == $centre && "TopMetal2" in $layers} {
                    lappend vias [list $box $via [lindex [$box getViaXY] 0] [$box getWireShapeType]]
                }
            } elseif {[$box getTechLayer] eq $top1} {
                set far [expr {$side eq "south" ? [$box yMin] : [$box yMax]}]
                if {$far == $end} {
                    lappend ends [list $box [ring_space_box $box] [$box getWireShapeType]]
                }
            }
        }
        if {[llength $vias] == 0 || [llength $vias] != [llength $ends]} {
            error "ring space: $side side, [llength $vias] vias on the outer TopMetal2 line against [llength $ends] TopMetal1 lines ending there"
        }
        set shape [$outer getWireShapeType]
        odb::dbSBox_destroy $outer
        odb::dbSBox_create $swire $top2 $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}] $shape
        foreach item $ends {
            lassign $item box coords shape
            lassign $coords bx1 by1 bx2 by2
            odb::dbSBox_destroy $box
            if {$side eq "south"} {
                odb::dbSBox_create $swire $top1 $bx1 [expr {$by1 + $step}] $bx2 $by2 $shape
            } else {
                odb::dbSBox_create $swire $top1 $bx1 $by1 $bx2 [expr {$by2 + $step}] $shape
            }
        }
        foreach item $vias {
            lassign $item box via x shape
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $via $x [expr {$centre + $step}] $shape
        }
        incr moved
        puts [format "ring space: %s side of %s, TopMetal2 gap %.2f um made %.2f um: the outer line moved %.2f um with %d vias, %d TopMetal1 lines lengthened" \
            $side [[$swire getNet] getName] [expr {double($gap) / $dbu}] [expr {double($space) / $dbu}] \
            [expr {double(abs($step)) / $dbu}] [llength $vias] [llength $ends]]
    }
    return $moved
}
