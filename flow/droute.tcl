# tcm_chip detailed routing, after a global route that fits and nearly meets timing

source [file join [file dirname [info script]] backend.tcl]
set stage 8_droute
file delete $build/$stage.figures

# gate
# A route that overflows or misses setup by far would only have to be done
# again, so the stage stops and says why. The floor is 5% of the core period
# on the routed wires. Global route has read 0.6 to 1.3 ns worse than the
# extracted wires; in the first trial it read -1.115 ns where the routed
# database read -0.557 ns and the ECO -0.113 ns, so the gate allows 0.84 ns
# of that gap at global route.
set setup_floor -1.2
set handle [open $build/7_groute.figures]
set figures [dict create {*}[read $handle]]
close $handle
foreach key {overflow_edges setup_wns} {
    if {![dict exists $figures $key]} { error "the global route gave no figure $key" }
}
set refusals {}
if {[dict get $figures overflow_edges] > 0} {
    lappend refusals "global routing leaves [dict get $figures overflow_edges] gcell edges with more wires than tracks"
}
if {[dict get $figures setup_wns] < $setup_floor} {
    lappend refusals "setup misses by [dict get $figures setup_wns] ns at global route, beyond $setup_floor ns"
}
if {[llength $refusals]} { error "not routed: [join $refusals {; }]" }

read_db $build/7_groute.odb
set ::clock_tree_built 1
read_modes {func bist shift}
source $platform/setRC.tcl

# Filler cells without decap, because decap cells break rule M1.b, and
# placed before routing, so the router sees their shapes.
filler_placement sg13g2_fill_*
global_connect
check_supplies

set drc_report $build/$stage.drc.rpt
set route_time_limit 2700
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_time_limit $route_time_limit -verbose 1

decap_to_fill
global_connect
figure drc_violations [drc_count $drc_report]

tee -variable said {check_antennas}
if {[regexp {([0-9]+) net(s)? violat} $said -> antennas]} {
    figure antenna_nets $antennas
} elseif {[regexp -nocase {no antenna violations|found 0} $said]} {
    figure antenna_nets 0
} else {
    error "the antenna check gave no count"
}

save_stage $stage
