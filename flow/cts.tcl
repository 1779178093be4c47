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
