# tcm_chip scan chains: three chains stitched by location after global placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 3

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pad_net {name pin} {
    set pad [[ord::get_db_block] findInst $name]
    if {$pad eq "NULL"} { error "no pad $name" }
    set net [[$pad findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${name}_$pin]
        [$pad findITerm $pin] connect $net
    }
    return $net
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# tree's root: the clock pad or a clock mux. Returns the root and the number
# of inversions on the way.
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {1} {
        if {$net eq "NULL"} { error "[[$iterm getInst] getName]: open clock pin" }
        set source [driver_of $net]
        if {$source eq "NULL"} { error "[[$iterm getInst] getName]: clock net [$net getName] has no driver" }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master] || [string match sg13g2_mux2* $master]} {
            return [list [$inst getName] $inversions]
        }
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } elseif {[string match sg13g2_buf* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "[[$iterm getInst] getName]: clock passes $master [$inst getName]"
        }
    }
}

# trees by root
set trees [dict create \
    u_pad_core_clk core \
    u_core.u_rst.u_link_clk_mux.u_mux link \
    u_core.u_rst.u_spi_clk_mux.u_mux spi \
    u_core.u_reorder.u_portb_mux.u_output portb]

# flip-flops, their trees and places
set rising {}
set falling {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Spare flip-flops join no chain until a change stitches one in.
    if {[string match spare_* [$inst getName]]} continue
    if {![string match sg13g2_sdf* $master]} {
        if {[string match sg13g2_df* $master]} { lappend unscanned [$inst getName] }
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inversions
    if {![dict exists $trees $root]} { error "[$inst getName]: clock tree from $root is not known" }
    set tree [dict get $trees $root]
    dict set tree_of $inst $tree
    lassign [$inst getLocation] x y
    if {$inversions % 2} {
        lappend falling $inst
    } else {
        lappend rising [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
if {[llength $unscanned]} { error "[llength $unscanned] flip-flops without scan, such as [lrange $unscanned 0 4]" }
if {[llength $falling] > $chains} { error "[llength $falling] falling-edge flip-flops, more than one a chain" }
puts "scan: [llength $rising] rising-edge and [llength $falling] falling-edge flip-flops"
foreach tree [lsort -unique [dict values $tree_of]] {
    puts "scan: tree $tree has [llength [lsearch -all [dict values $tree_of] $tree]] flip-flops"
}

# chain regions
# The rising-edge flops are cut by x into three equal parts, and each part is
# walked in columns about 40 um wide, down one and up the next. The chains
# are numbered from west to east like their pads.
set rising [lsort -real -index 1 $rising]
set total [llength $rising]
set column_width 40.0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set part [lrange $rising $first $last]
    set west [lindex $part 0 1]
    set east [lindex $part end 1]
    set columns [expr {max(2, 2 * round(($east - $west) / $column_width / 2))}]
    set width [expr {($east - $west) / $columns + 1e-6}]
    set walk {}
    foreach entry $part {
        lassign $entry inst x y
        set column [expr {min($columns - 1, int(($x - $west) / $width))}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend walk [list $inst $column $along]
    }
    set walk [lsort -real -index 2 $walk]
    set walk [lsort -integer -index 1 $walk]
    set order($chain) [lmap entry $walk { lindex $entry 0 }]
}

# Trees within a chain
# Each tree's flops stay together in walk order, so that a chain changes
# tree only a few times. The core tree comes last and ends the chain.
for {set chain 0} {$chain < $chains} {incr chain} {
    set segments($chain) {}
    set members [dict create]
    foreach inst $order($chain) { dict lappend members [dict get $tree_of $inst] $inst }
    foreach tree {link spi portb core} {
        if {[dict exists $members $tree]} { lappend segments($chain) [list $tree [dict get $members $tree]] }
    }
}

# Falling-edge flops
# The two flops of the glitch-free mux take the falling edge. Each starts a
# chain of its own, ahead of the rising-edge flops, so the hop after it has
# half a shift cycle whatever the tree and needs no latch. It adds no shift
# cycle. The one on the link tree goes to the chain with most link flops.
set starts [dict create]
set placing {}
foreach inst $falling {
    if {[dict get $tree_of $inst] eq "link"} { set placing [linsert $placing 0 $inst] } else { lappend placing $inst }
}
foreach inst $placing {
    set best -1
    set best_count -1
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[dict exists $starts $chain]} continue
        set count 0
        foreach segment $segments($chain) {
            if {[lindex $segment 0] eq [dict get $tree_of $inst]} { set count [llength [lindex $segment 1]] }
        }
        if {$count > $best_count} { set best $chain; set best_count $count }
    }
    dict set starts $best $inst
}

# Segment ends
# A synchronizer's first stage must feed nothing but its second stage in
# function, and in shift it must not drive the long route to a scan_out pad
# or a lockup latch, so the nearest flop before it that is no first stage
# takes the segment's end instead.
for {set chain 0} {$chain < $chains} {incr chain} {
    for {set index 0} {$index < [llength $segments($chain)]} {incr index} {
        lassign [lindex $segments($chain) $index] tree members
        if {![string match *u_stage1 [[lindex $members end] getName]]} continue
        set last [llength $members]
        while {[incr last -1] >= 0 && [string match *u_stage1 [[lindex $members $last] getName]]} {}
        if {$last < 0} {
            error "chain $chain: no place for [[lindex $members end] getName] inside its segment"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
        lset segments($chain) $index [list $tree $members]
    }
}

# new cells sit by the cell that they serve, in its region
proc put_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$neighbour getGroup] ne "NULL"} { [$neighbour getGroup] addInst $inst }
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# Removes a constant driver whose output is left without loads, and the
# cells before it that only fed it.
proc remove_dead_driver {net} {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} return
    set source [driver_of $net]
    if {$source eq "NULL"} return
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf|tiehi|tielo)_?} $master]} return
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}
    }] ""]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_driver $input }
}

# stitching
set test_mode [pad_net u_pad_test_mode p2c]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set latches 0
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [pad_net u_pad_scan_in_$chain p2c]
    set cells {}
    set length 0
    if {[dict exists $starts $chain]} {
        set inst [dict get $starts $chain]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [dict get $tree_of $inst] falling]
    }
    set launch NULL
    foreach segment $segments($chain) {
        lassign $segment tree members
        # Lockup latch between trees: it holds the launching flop's bit
        # through the high phase of its clock, so the next tree's edge may
        # come late by up to half a shift cycle.
        if {$launch ne "NULL"} {
            set name scan_lockup_${chain}_$latches
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set high [odb::dbNet_create $block ${name}_reset_b]
            set held [odb::dbNet_create $block ${name}_q]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $held
            put_beside $latch $launch
            put_beside $tie $launch
            $latch setDoNotTouch 1
            set previous $held
            lappend cells [list $name sg13g2_dllrq_1 [dict get $tree_of $launch] latch]
            incr latches
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
            lappend cells [list [$inst getName] [[$inst getMaster] getName] $tree rising]
            incr length
        }
        set launch [lindex $members end]
    }

    # The RTL ties scan_out low: the tie goes, and test_mode gates the
    # chain's last flop onto the pad.
    set pad [$block findInst u_pad_scan_out_$chain]
    set pin [$pad findITerm c2p]
    set tied [$pin getNet]
    if {$tied ne "NULL"} {
        $pin disconnect
        remove_dead_driver $tied
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    set out [odb::dbNet_create $block scan_out_core_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out
    $pin connect $out
    put_beside $gate $launch
    $gate setDoNotTouch 1
    set length_of($chain) $length
    set cells_of($chain) $cells
}

# check: each chain traced back from its scan_out pad
# The trace runs on the database alone, so it also sees any pin that the
# steps above missed.
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
    set traced {}
    set scan_in [pad_net u_pad_scan_in_$chain p2c]
    while {$net ne $scan_in} {
        set source [driver_of $net]
        if {$source eq "NULL"} { error "chain $chain: open at net [$net getName] after [llength $traced] cells" }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set pin SCD
        } elseif {$master eq "sg13g2_dllrq_1"} {
            set pin D
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
            set pin A
        } else {
            error "chain $chain: [$inst getName] ($master) drives the chain"
        }
        if {$pin ne "A"} {
            if {[dict exists $seen $inst]} { error "chain $chain: [$inst getName] is in a chain twice" }
            dict set seen $inst $chain
            set traced [linsert $traced 0 [$inst getName]]
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "chain $chain: [$inst getName]/$pin is open" }
    }
    if {$traced ne [lmap cell $cells_of($chain) { lindex $cell 0 }]} {
        error "chain $chain: the traced chain differs from the planned one"
    }
}
set left {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "[llength $left] flip-flops in no chain, such as [lrange $left 0 4]" }

# scan_en tree
# Every scan enable pin must reach the scan_en pad through buffers and an
# even number of inverters, and no net of that tree may drive more than the
# cells' fanout limit. A net over it is split by place into buffered groups.
set fanout_limit 8
set scan_en [pad_net u_pad_scan_en p2c]
proc tree_loads {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""
}
set buffered 0
set pending [list $scan_en]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [tree_loads $net]
    while {[llength $loads] > $fanout_limit} {
        set places [lmap iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            list $iterm [expr {$x / 50000}] $y
        }]
        set places [lsort -integer -index 2 $places]
        set places [lsort -integer -index 1 $places]
        set sorted [lmap place $places { lindex $place 0 }]
        for {set index 0} {$index < [llength $sorted]} {incr index $fanout_limit} {
            set group [lrange $sorted $index [expr {$index + $fanout_limit - 1}]]
            set pins [lmap iterm $group { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -buffer_name scan_en_buffer -net_name scan_en_net
            incr buffered
        }
        set loads [tree_loads $net]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        }
    }
}
set enables 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [string match spare_* [$inst getName]]} continue
    incr enables
    set net [$pin getNet]
    set inversions 0
    while {1} {
        if {$net eq "NULL"} { error "[$inst getName]/SCE is open" }
        if {[llength [tree_loads $net]] > $fanout_limit} { error "scan_en net [$net getName] has more than $fanout_limit loads" }
        if {$net eq $scan_en} break
        set source [driver_of $net]
        if {$source eq "NULL"} { error "scan_en net [$net getName] has no driver" }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(inv|buf)_} $master]} { error "[$inst getName]/SCE comes from $master [$cell getName], not from scan_en" }
        if {[string match *inv* $master]} { incr inversions }
        set net [[$cell findITerm A] getNet]
    }
    if {$inversions % 2} { error "[$inst getName]/SCE takes scan_en inverted" }
}
puts "scan_en: $enables enable pins behind its tree, $buffered buffers added"

# chain file and report
set handle [open $build/scan_chains.txt w]
puts $handle "# tcm_chip scan chains in shift order, written by flow/stitch.tcl"
puts $handle "# chain N scan_in PAD scan_out PAD length SHIFT_CYCLES"
puts $handle "# cell master tree role (rising, falling or latch; only rising flops take a shift cycle)"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $handle "chain $chain scan_in u_pad_scan_in_$chain scan_out u_pad_scan_out_$chain length $length_of($chain)"
    foreach cell $cells_of($chain) { puts $handle [join $cell " "] }
    set chain_latches [llength [lsearch -all -index 3 $cells_of($chain) latch]]
    puts "scan: chain $chain has $length_of($chain) shift cycles, [llength $cells_of($chain)] cells, $chain_latches lockup latches"
}
close $handle
puts "scan: $latches lockup latches in all"

global_connect
check_supplies
save_stage 5_stitch
write_verilog $build/5_stitch.v
