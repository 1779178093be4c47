# tcm_chip procedures shared by every stage

# Reads the constraints of one mode, into a timer mode of its own when one
# is named, and stops on a line that matches nothing, because the timer only
# warns of it.
proc read_mode {sdc mode {timer_mode ""}} {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    # A layout's own constraints, where it has any, follow the shared ones.
    set files [list $sdc]
    if {[info exists ::env(SDC_EXTRA)] && $::env(SDC_EXTRA) ne ""} { lappend files $::env(SDC_EXTRA) }
    set said ""
    foreach file $files {
        if {$timer_mode ne ""} {
            tee -variable text [list read_sdc -mode $timer_mode $file]
        } else {
            tee -variable text [list read_sdc $file]
        }
        append said $text
    }
    puts $said
    set misses [regexp -all -line -inline {^.*(not found|matches nothing|no .* match|does nothing).*$} $said]
    if {[llength $misses]} {
        error "constraints of mode $mode name objects that do not exist:\n[join $misses \n]"
    }
}

# Stops on an endpoint that no constraint reaches, an unclocked register or
# a loop.
proc check_constrained {report} {
    tee -variable said {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
    set handle [open $report w]
    puts $handle $said
    close $handle
    # Spare flip-flops keep their clock pins tied low until a change joins
    # one to a tree, so those pins alone may stand unclocked.
    set spares [regexp -all -line {^\s*spare_\d+_flop_\d+/CLK$} $said]
    if {$spares && [regexp {There are (\d+) unclocked register/latch pins} $said -> unclocked] && $unclocked == $spares} {
        regsub -all -line {^\s*spare_\d+_flop_\d+/CLK\n?} $said "" said
        regsub {[^\n]*There are \d+ unclocked register/latch pins\.[^\n]*\n?} $said "" said
        puts "check_setup: $spares clock pins of spare flip-flops unclocked"
    }
    if {[regexp -nocase {unconstrained|unclocked|no clock|not connected|loop} $said]} {
        error "check_setup finds gaps, see $report:\n[string range $said 0 2000]"
    }
}

# Stops on a macro that is unplaced, outside the core, over another macro or
# turned other than R0 or MX.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { lappend faults "$name is not placed" }
        if {[$inst getOrient] ni {R0 MX}} { lappend faults "$name is turned [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {[$other getName] <= $name} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != 13} { lappend faults "[llength $macros] macros, 13 planned" }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] placed legally"
}

# Stops on a supply pin of any instance that is on no supply net of its kind.
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins on no supply net, such as:\n[join [lrange $faults 0 19] \n]"
    }
    puts "supplies: every supply pin is on its net"
}

# Writes the stage's database and its DEF.
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# The detailed placer keeps cells of no group out of a tile region, so
# cells that repairs added inside a tile join its group before each
# legalization.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
                set cell [$inst getBBox]
                set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
                set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "regions: $joined added cells joined their tile"
}
