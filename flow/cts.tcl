# tcm_chip clock trees, SRAM clock advance, forwarded link clock and repair

source [file join [file dirname [info script]] backend.tcl]
set stage 6_cts
file delete $build/$stage.figures
read_db $build/5_stitch.odb

# The ideal latencies that the constraints set before the tree are for
# placement only: with them the builder cannot see its own tree, so it runs
# on the constraints as they stand behind the tree.
set ::clock_tree_built 1
read_modes {func bist shift}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tile fences served placement, and every cell now stands in its tile.
# The tree builder and the legalizer keep cells of no group out of a fence,
# even an inclusive one, which would put the tiles' clock buffers in the
# channel, so the fences come off here.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

source [file join [file dirname [info script]] clock_nets.tcl]

# forwarded clock off the tree
# link_out_clk is the link clock net itself in the netlist. The pad comes
# off before the tree and goes back onto the branch of the output registers.
set forward_pin [[$block findInst u_pad_link_out_clk] findITerm c2p]
$forward_pin disconnect

# trees
# IHP cells allow a fanout of 8, on clocks too, and the bound on skew keeps
# the builder from spending skew on data paths. Clock nets get no wider
# spacing, which would take tracks from the gaps beside the SRAM strips.
# The builder counts the pins of the clock gates and SRAMs, which lead their
# registers on purpose, in this skew (CTS-0912 and CTS-0927 in the log), so
# a bound of 0.3 ns gave the same tree as this one. The skew among the
# registers is brought under its target on the routed wires, in the ECO
# stage (flow/eco.tcl).
set cts_skew 0.15
clock_tree_synthesis -sink_clustering_size 8 -max_skew $cts_skew -apply_ndr none
read_modes {func bist shift}
estimate_parasitics -placement

# gated branches
# Behind each clock gate the builder sizes a tree of its own for the
# placement's wire estimate, and on the routed wires those branches of small
# inverters come out later than the ungated ones. Where the settings ask for
# it, every buffer and inverter below gated_branch_size behind a clock gate,
# and the one that drives the gate's clock pin, takes that size.
proc size_gated_branches {size} {
    set sized 0
    set block [ord::get_db_block]
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        set cells {}
        set source [driver_of [[$gate findITerm CLK] getNet]]
        if {$source ne "NULL"} { lappend cells [$source getInst] }
        set pending [list [[$gate findITerm GCLK] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL"} continue
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
                lappend cells $inst
                lappend pending [[driver_of_inst $inst] getNet]
            }
        }
        foreach inst $cells {
            if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind strength]} continue
            if {$strength >= $size} continue
            $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$size]
            incr sized
        }
    }
    return $sized
}
proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}
if {$gated_branch_size > 0} {
    set sized [size_gated_branches $gated_branch_size]
    puts "gated branches: $sized buffers and inverters made size $gated_branch_size"
    figure gated_branch_cells_sized $sized
    estimate_parasitics -placement
}


# registers behind the clock gates
# The builder balances a clock gate's pin as one sink, not the registers
# behind it, so whole gated groups can stand at either end of the core
# registers' spread. Where the settings give a window, a gate whose
# registers end later than the median plus the window moves up its branch a
# level at a time, and one whose registers start earlier than the median less
# the window takes a buffer ahead of its clock pin, while its latest register
# stays inside the window. The SRAM clock gates lead on purpose and are left
# to the next step.
proc register_arrival {iterm} {
    set edges [lsearch -all -inline -regexp [lmap edge {rise fall} { get_property [get_pins [pin_name $iterm]] arrival_max_$edge }] {^[0-9.eE+-]+$}]
    if {![llength $edges]} { return "" }
    return [tcl::mathfunc::min {*}$edges]
}
proc gate_registers {gate} {
    set registers {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend pending [[driver_of_inst $inst] getNet]
            } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}
proc core_clock_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {"core_clk" ni [get_full_name [get_property [get_pins [pin_name $clock]] clocks]]} continue
        lappend registers $clock
    }
    return $registers
}
proc group_span {registers} {
    set values [lsearch -all -inline -not [lmap iterm $registers { register_arrival $iterm }] ""]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc balance_gated_groups {window {reach 100.0}} {
    set values [lsort -real [lsearch -all -inline -not [lmap iterm [core_clock_registers] { register_arrival $iterm }] ""]]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set low [expr {$median - $window}]
    set high [expr {$median + $window}]
    puts [format "gated groups: core registers %.3f to %.3f ns, median %.3f, window %.3f to %.3f" \
        [lindex $values 0] [lindex $values end] $median $low $high]
    set moved 0
    set delayed 0
    # The gates are listed first, since a move removes the buffers that it
    # leaves driving nothing.
    set gates [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : ""}
    }] ""]
    foreach gate $gates {
        if {[regexp {u_(a_)?macro_gate[./]u_icg$} [$gate getName]]} continue
        set registers [gate_registers $gate]
        if {![llength $registers]} continue
        if {"core_clk" ni [get_full_name [get_property [get_pins [pin_name [lindex $registers 0]]] clocks]]} continue
        set clock_pin [$gate findITerm CLK]
        lassign [group_span $registers] first last
        if {$last > $high} {
            # A gate moves only onto the next two nets up, and only where
            # their driver is near it: on a trunk net further off, its wire
            # delays every branch below that net, and the next gates follow.
            foreach net [lrange [tree_path $clock_pin] 1 2] {
                if {$last <= $high} break
                if {[llength [loads_of $net]] >= $::fanout_limit} continue
                set source [driver_of $net]
                if {$source eq "NULL"} continue
                lassign [[$source getInst] getLocation] sx sy
                lassign [$gate getLocation] gx gy
                if {abs($sx - $gx) + abs($sy - $gy) > $reach * [[ord::get_db_block] getDbUnitsPerMicron]} continue
                move_load $clock_pin $net
                estimate_parasitics -placement
                lassign [group_span $registers] first last
                incr moved
            }
        }
        set count 0
        while {$first < $low && $count < 4} {
            insert_buffer -load_pins [get_pins [pin_name $clock_pin]] -buffer_cell sg13g2_buf_2 \
                -buffer_name gate_delay -net_name gate_delay_net
            estimate_parasitics -placement
            lassign [group_span $registers] new_first new_last
            incr count
            incr delayed
            if {$new_last > $high} {
                # one buffer too many: take it off again
                set buffer [[driver_of [$clock_pin getNet]] getInst]
                set above [[$buffer findITerm A] getNet]
                set below [$clock_pin getNet]
                $clock_pin disconnect
                $clock_pin connect $above
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $below
                estimate_parasitics -placement
                incr delayed -1
                break
            }
            set first $new_first
            set last $new_last
        }
    }
    set values [lsort -real [lsearch -all -inline -not [lmap iterm [core_clock_registers] { register_arrival $iterm }] ""]]
    puts [format "gated groups: %d gate moves up, %d delay buffers; core registers %.3f to %.3f ns" \
        $moved $delayed [lindex $values 0] [lindex $values end]]
    figure gate_moves_up $moved
    figure gate_delay_buffers $delayed
}

# forwarded clock back on the output registers' branch
# It joins the leaf net of the most output registers, or when that leaf is
# full the nearest net above it with the same edge, so it leaves the tree
# close to the data that it strobes.
proc register_behind {net} {
    while {$net ne "NULL"} {
        set source [driver_of $net]
        if {$source eq "NULL"} { return NULL }
        set inst [$source getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}
set leaf_count [dict create]
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_link_out_(valid|data_\d+)$} [$pad getName]]} continue
    set register [register_behind [[$pad findITerm c2p] getNet]]
    if {$register eq "NULL"} { error "[$pad getName] is not driven by a register" }
    dict incr leaf_count [[$register findITerm CLK] getNet]
}
if {[dict size $leaf_count] == 0} { error "no output registers of the link found" }
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
foreach net [tree_path [lindex [loads_of $leaf] 0]] {
    if {[llength [loads_of $net]] < $fanout_limit} {
        $forward_pin connect $net
        break
    }
}
if {[$forward_pin getNet] eq "NULL"} { error "no branch of the link output registers has room for link_out_clk" }
puts "link_out_clk: forwarded from net [[$forward_pin getNet] getName]"

# link tree delay
# In shift the link registers take core_clk through the test clock mux at
# the link tree's root, and that tree is 0.6 ns shorter than the core tree
# at the slow corner (skew 0.619 ns, against 0.6). A buffer after the mux
# lengthens it in every mode, where function times the link ports from the
# registers' mean arrival and the crossings without latency.
set link_mux_out [[[$block findInst u_core.u_rst.u_link_clk_mux.u_mux] findITerm X] getNet]
insert_buffer -net [get_nets [$link_mux_out getName]] -buffer_cell sg13g2_buf_2 \
    -buffer_name link_tree_delay -net_name link_tree_delay_net

# On the 52% outline the core tree reaches tile 1 about 2.57 ns after the
# pad, and the branches that join core_clk in test modes come in early: the
# SPI registers behind their test mux in shift (1.87 ns, skew 0.70 ns) and
# the port B registers behind the port B mux in bist (1.91 ns, skew 0.66
# ns). Two buffers after each mux lengthen those branches. In function they
# carry spi_clk and the port B clock, whose registers the SPI and link
# budgets time from their own arrival.
foreach {mux name} {u_core.u_rst.u_spi_clk_mux.u_mux spi_tree_delay u_core.u_reorder.u_portb_mux.u_output portb_tree_delay} {
    foreach count {0 1} {
        set output [[[$block findInst $mux] findITerm X] getNet]
        insert_buffer -net [get_nets [$output getName]] -buffer_cell sg13g2_buf_2 \
            -buffer_name ${name}_$count -net_name ${name}_net_$count
    }
}
read_modes {func bist shift}
estimate_parasitics -placement

# SRAM clocks ahead of their registers
source [file join [file dirname [info script]] sram_clock.tcl]

# trunk buffers of late registers
# The builder can leave a weak buffer high in a tree, where it drives other
# clock buffers or gates over long wires, and every register below it then
# comes out late. Where the settings give a size, the buffers and inverters
# above the clock gates on the clock paths of the registers that end later
# than the median of the core registers plus the balance window take at
# least that size.
proc size_late_trunks {size window} {
    set registers [core_clock_registers]
    set values [lsort -real [lsearch -all -inline -not [lmap iterm $registers { register_arrival $iterm }] ""]]
    set bound [expr {[lindex $values [expr {[llength $values] / 2}]] + $window}]
    set cells [dict create]
    foreach iterm $registers {
        set arrival [register_arrival $iterm]
        if {$arrival eq "" || $arrival <= $bound} continue
        # the path's cells, and whether each stands behind a clock gate
        set path {}
        set behind 1
        set gated 0
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set source [driver_of $net]
            if {$source eq "NULL"} break
            set inst [$source getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                set behind 0
                set gated 1
                set net [[$inst findITerm CLK] getNet]
                continue
            }
            if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind strength]} break
            lappend path [list $inst $kind $strength $behind]
            set net [[$inst findITerm A] getNet]
        }
        foreach cell $path {
            lassign $cell inst kind strength behind
            if {($gated && $behind) || $strength >= $size} continue
            dict set cells $inst sg13g2_${kind}_$size
        }
    }
    dict for {inst master} $cells { $inst swapMaster [[ord::get_db] findMaster $master] }
    return [dict size $cells]
}
if {$trunk_buffer_size > 0} {
    set sized [size_late_trunks $trunk_buffer_size $gate_balance_window]
    puts "late trunks: $sized buffers and inverters made size $trunk_buffer_size"
    figure trunk_cells_sized $sized
    estimate_parasitics -placement
}

# gated groups balanced on the finished tree, ahead of repair
if {$gate_balance_window > 0} {
    balance_gated_groups $gate_balance_window
}

# repair
# Setup and hold are mended in every mode at both corners. Hold keeps a
# margin for the routing still to come, and the SRAM inputs take delay
# cells where their hold needs it.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file join [file dirname [info script]] scan_enable.tcl]
global_connect
check_supplies
save_stage $stage
