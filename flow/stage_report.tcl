# timing and clocks of one saved stage in one mode at one corner, in a session of its own

source [file join [file dirname [info script]] backend.tcl]
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_modes $mode
source $platform/setRC.tcl

# parasitics as far as the stage has wires
set routed [expr {[lsearch {8_droute 9_eco} $stage] >= 0}]
if {$routed} {
    extract_corners
    set wires extracted
} elseif {$stage eq "7_groute"} {
    estimate_parasitics -global_routing
    set wires global_routes
} else {
    estimate_parasitics -placement
    set wires placement
}

set report $build/$stage.timing.$mode.$corner
set handle [open $report w]
puts $handle "stage $stage mode $mode corner $corner wires $wires"
puts $handle "setup_wns [measure {report_worst_slack -max -digits 3}]"
puts $handle "setup_tns [measure {report_tns -max -digits 3}]"
puts $handle "hold_wns [measure {report_worst_slack -min -digits 3}]"
puts $handle "hold_tns [measure {report_tns -min -digits 3}]"

# Insertion delay from the clock pad and spread at the flip-flop clock pins,
# by tree. A tree starts at a clock pad or at a clock mux, and the port B
# registers of the reorder SRAM have a tree of their own behind the
# glitch-free mux.
proc tree_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq "NULL"} { return [$net getName] }
        set driver [$source getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_IOPad* $master] || [string match sg13g2_mux2* $master]} { return [$driver getName] }
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return open
}
set tree_names [dict create u_pad_core_clk core u_core.u_rst.u_link_clk_mux.u_mux link \
    u_core.u_rst.u_spi_clk_mux.u_mux spi u_core.u_reorder.u_portb_mux.u_output portb]
set arrivals [dict create]
set register_arrival [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [$inst getName]/CLK
    set edges [lsearch -all -inline -regexp [lmap edge {rise fall} { get_property [get_pins $name] arrival_max_$edge }] {^[0-9.eE+-]+$}]
    if {![llength $edges]} continue
    # The earlier edge at the pin is the active one, whatever the inversions.
    set arrival [tcl::mathfunc::min {*}$edges]
    set root [tree_root $inst]
    set tree [expr {[dict exists $tree_names $root] ? [dict get $tree_names $root] : $root}]
    dict lappend arrivals $tree $arrival
    dict set register_arrival [$inst getName] $arrival
}
foreach tree [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $tree]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $handle [format "tree %s flip-flops %d insertion %.3f .. %.3f skew %.3f" $tree [llength $values] $low $high [expr {$high - $low}]]
}

proc port_registers {pattern pin} {
    set block [ord::get_db_block]
    set found {}
    foreach pad [$block getInsts] {
        if {![regexp $pattern [$pad getName]]} continue
        set net [[$pad findITerm $pin] getNet]
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $pad} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {$pin eq "p2c" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend found [$inst getName] }
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                    if {$pin eq "p2c" && [$iterm isInputSignal]} {
                        lappend pending [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
                    } elseif {$pin eq "c2p" && [$iterm isOutputSignal]} {
                        lappend pending [[$inst findITerm A] getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}
if {$mode ne "shift"} {
    set inputs [port_registers {^u_pad_link_in_(valid|i_\d|q_\d)$} p2c]
    set outputs [port_registers {^u_pad_link_out_(valid|data_\d)$} c2p]
    set values [lmap name [concat $inputs $outputs] { dict get $register_arrival $name }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
    puts $handle [format "link_ports input_registers %d output_registers %d mean %.3f farthest_from_mean %.3f" \
        [llength $inputs] [llength $outputs] $mean $spread]
}

# lead of each SRAM's core clock pin over the mean of its wrapper's
# registers on core_clk
set leads {}
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wrapper [regsub {[./]u_macro$} [$macro getName] ""]
    set values {}
    foreach name [dict keys $register_arrival] {
        if {[string first $wrapper. $name] != 0 && [string first $wrapper/ $name] != 0} continue
        if {"core_clk" ni [get_full_name [get_property [get_pins $name/CLK] clocks]]} continue
        lappend values [dict get $register_arrival $name]
    }
    set clock [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
    if {![llength $values] || ![string is double -strict $clock]} continue
    lappend leads [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $clock}]
}
if {[llength $leads]} {
    puts $handle [format "sram_lead macros %d least %.3f most %.3f" [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
close $handle

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
