# SRAM clocks ahead of their registers, after the tree and again on the global routes

# The tree builder ignores latency set on pins, so the clock gate of each
# macro is moved up its own branch, one level at a time, until the macro
# clock pin leads the mean of the wrapper's registers by about 0.5 ns. That
# gives the read path the time and covers most of the input hold. A level
# of the tree is 0.15 to 0.3 ns, so the climb stops at 0.4 ns.
set advance_floor 0.4
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
    if {[regexp {u_(a_)?macro_gate[./]u_icg$} [$inst getName]]} { lappend sram_gates $inst }
}
if {[llength $sram_gates] != 13} { error "[llength $sram_gates] SRAM clock gates on core_clk, 13 expected" }
set sram_table {}
foreach gate $sram_gates {
    regexp {^(.*)[./]u_(a_)?macro_gate[./]u_icg$} [$gate getName] -> wrapper
    set macro_pin NULL
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] && $macro_pin eq "NULL"} {
        set pending [lassign $pending net]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set macro_pin $iterm; break }
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend pending [[lindex [lsearch -all -inline -not [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : ""} }] ""] 0] getNet]
            }
        }
    }
    if {$macro_pin eq "NULL"} { error "[$gate getName] clocks no macro" }
    set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $wrapper]\[./\]"
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
        set clocks [get_full_name [get_property [get_pins [pin_name [$inst findITerm CLK]]] clocks]]
        if {"core_clk" in $clocks} { lappend registers [$inst findITerm CLK] }
    }
    if {![llength $registers]} { error "$wrapper has no registers on core_clk" }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { arrival $pin }]] / [llength $registers]}]
    set clock_pin [$gate findITerm CLK]
    set lead [expr {$mean - [arrival $macro_pin]}]
    foreach net [lrange [tree_path $clock_pin] 1 end] {
        if {$lead >= $advance_floor} break
        if {[llength [loads_of $net]] >= $fanout_limit} continue
        move_load $clock_pin $net
        set lead [expr {$mean - [arrival $macro_pin]}]
    }
    lappend sram_table [format "%-40s %6.3f %6.3f" $wrapper $mean $lead]
    if {$lead < $advance_floor} { puts "warning: $wrapper clock leads its registers by [format %.3f $lead] ns only" }
}
puts "SRAM clock lead over the mean of the wrapper's registers, ns:"
puts [join $sram_table \n]
figure sram_lead_min_ns [format %.3f [tcl::mathfunc::min {*}[lmap line $sram_table { lindex $line 2 }]]]

