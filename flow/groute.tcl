# tcm_chip global routing, timing repair on its wires and antenna repair

source [file join [file dirname [info script]] backend.tcl]
set stage 7_groute
file delete $build/$stage.figures
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_modes {func bist shift}
source $platform/setRC.tcl

# layers
# Metal1 holds the rails and the cells' pins, so routes start on Metal2.
# Crowding Metal2 slows detailed routing most, so it keeps the largest share
# of its tracks back, but less than on an open block: the bands of a tile
# meet only through the gaps beside the SRAM strips, and with 0.65, 0.5 and
# 0.15 the route ended in congestion there (GRT-0116).
set route_layers Metal2-Metal5
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Overflow as the router's summaries give it: gcell edges with more wires
# than they have free tracks at all, and tracks over the adjusted capacity,
# which only tells where detailed routing will be slow. No congestion table
# means no figure, and that stops.
proc route_overflow {said} {
    set totals [regexp -all -inline -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $said]
    if {![llength $totals]} { error "global routing printed no congestion table" }
    set edges 0
    foreach {line count} [regexp -all -inline {([0-9]+) (?:gcell edges )?have more wires than free tracks} $said] {
        set edges $count
    }
    return [list $edges [lindex $totals end]]
}

# The route is kept even where it overflows, so that the stage reports the
# figures and the congestion map, and detailed routing then refuses it.
tee -variable said [list global_route -congestion_report_file $build/$stage.congestion.rpt -allow_congestion -verbose]
puts $said
lassign [route_overflow $said] edges tracks
figure overflow_edges_first $edges
figure adjusted_overflow_tracks_first $tracks

# SRAM clocks, again on the routed lengths
# The lead that the tree stage set on placement estimates shrinks on the
# routes, down to nothing at some macros, so their gates climb further here.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_nets.tcl]
global_route -start_incremental
source [file join [file dirname [info script]] sram_clock.tcl]
global_route -end_incremental

# timing on the global routes
# The placement estimate draws wires straight over the SRAM strips, which
# close Metal1 to Metal4, so nets between the bands of a tile come out
# longer here and many break the capacitance limit. Each round mends those
# and then setup and hold, and routes the changed nets again, because new
# buffers first count at their straight length.
proc repair_round {label} {
    estimate_parasitics -global_routing
    set setup [measure {report_worst_slack -max -digits 3}]
    set hold [measure {report_worst_slack -min -digits 3}]
    puts [format "global routes, %s: setup %.3f hold %.3f" $label $setup $hold]
    if {$setup >= 0 && $hold >= 0} { return 1 }
    global_route -start_incremental
    repair_design
    # Where the settings ask for it, setup repair changes the cells of the
    # failing paths alone: sizing every cell together for a miss of a few
    # picoseconds can cost a point of utilization.
    repair_timing -setup -setup_margin 0.0 {*}[expr {$::repair_few_cells ? "-few_cells" : ""}]
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    tee -variable ::route_said {global_route -end_incremental -verbose}
    return 0
}
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    if {[repair_round "round $round"]} break
}
estimate_parasitics -global_routing

# antennas
# The margin leaves room for the wires that detailed routing adds to a net.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
tee -variable ::route_said {global_route -end_incremental -verbose}

# The antenna round routes its nets again, and with them some of the long
# nets between bands (a symbol-buffer output came back at 0.4 pF, setup
# -0.87 ns), so timing gets one more round on the final routes.
repair_round "after antennas"
puts $::route_said
lassign [route_overflow $::route_said] edges tracks
figure overflow_edges $edges
figure adjusted_overflow_tracks $tracks

estimate_parasitics -global_routing
figure setup_wns [format %.3f [measure {report_worst_slack -max -digits 3}]]
figure hold_wns [format %.3f [measure {report_worst_slack -min -digits 3}]]
report_checks -path_delay max -group_path_count 5 -format end

source [file join [file dirname [info script]] scan_enable.tcl]
global_connect
check_supplies
save_stage $stage
