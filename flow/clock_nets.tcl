# clock net helpers of the clock tree and routing stages

# IHP cells allow a fanout of 8, on clocks too.
set fanout_limit 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# Returns the nets from a clock pin up through the tree's buffers and
# inverters to the first net that another cell drives, leaving out those
# behind an odd number of inverters, which carry the other edge.
proc tree_path {iterm} {
    set path {}
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        if {$inversions % 2 == 0} { lappend path $net }
        set source [driver_of $net]
        if {$source eq "NULL"} break
        set master [[[$source getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        if {[string match sg13g2_inv_* $master]} { incr inversions }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return $path
}

# Moves a load pin onto another net of its tree, and removes the buffers
# that are left driving nothing.
proc move_load {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    while {[llength [loads_of $old]] == 0} {
        set source [driver_of $old]
        if {$source eq "NULL"} break
        set inst [$source getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $above
    }
}

