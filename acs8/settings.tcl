# tcm_chip layout settings of the ACS width 8 derivative (release 2.0), by
# stage: release 1.1's flow/settings.tcl with the derivative's outline and bands

# run
set design tcm_chip
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# floorplan: the core is square and everything else follows from its side.
# The outline is fixed at RTL freeze from the measured cell area: 52% from
# the frozen RTL's first complete route (806,474 um2 of routed cells).
set core_side 1671.0
set outline_final 1
set core_gap 40.0
set io_length 180.0
set io_bondpad 70.0
set io_sealring 70.0
set io_offset [expr {$io_bondpad + $io_sealring}]
set die_side [expr {$core_side + 2 * ($io_offset + $io_length + $core_gap)}]
set site CoreSite

# floorplan bands, core coordinates in um
set channel_height 210.0
# ACS band height of each tile, between its outer and upper strips; with
# both at 0 the tiles split the core less the channel equally and the bands
# follow from the strips, otherwise the channel takes what the tiles leave
set acs_band_0 262.0
# On the 52% outline (441 rows) the one row that the core gains over the
# first pass's 440 goes to tile 1's ACS band, the densest band.
set acs_band_1 301.78
set strip_gap 60.0
set outer_gap 20.0
set strip_west 30.0
set macro_halo 10.0
set symbol_band 80.0
set reorder_band 50.0
set keepout_side 350.0

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# power grid
# The ring's spacing on TopMetal1 and on TopMetal2. Its TopMetal2 sides are
# 10 um lines, and a TopMetal2 line wider than 5.0 um needs 5.0 um beside it
# over a parallel run of more than 50.0 um (SG13G2 layout rules, section
# TopMetal2, rule TM2.bR); TopMetal1 has no such rule.
set ring_width 10.0
set ring_spacing {3.0 5.0}
set ring_offset 4.0
set rail_width 0.44
set top1_width 5.0
set top1_pitch 75.6
set top1_offset 13.6
set top2_width 5.0
set top2_pitch 75.6
set top2_offset 13.6
set metal5_width 2.0
set metal5_pitch 12.0

# placement
set place_density 0.55
# 1: the placement is routability-driven as well as timing-driven
set place_routability 1
# Spare cell groups for metal-only changes: each unit of spare_changes gets
# the groups of that many changes within spare_reach (um) of its cells. A
# change of ECO 1's size takes spare_groups_per_change groups, and the input
# path and the registers take two.
set spare_groups_per_change 5
set spare_reach 200.0
set spare_anchor_radius 150.0
set spare_changes {
    u_core.u_link_rx 2
    u_core.u_in_fifo 2
    u_core.u_splitter 2
    u_core.u_regs 2
    u_core.u_spi 1
    u_core.u_reorder 1
    u_core.u_link_tx 1
    u_core.u_mbist 1
    u_core.u_tile0.u_ctrl 1
    u_core.u_tile0.u_traceback 1
    u_core.u_tile0.u_reslice 1
    u_core.u_tile1.u_ctrl 1
    u_core.u_tile1.u_traceback 1
    u_core.u_tile1.u_reslice 1
}

# clock trees
# Buffers and inverters below this size behind a clock gate are made this
# size once the tree is built; 0 keeps the tree builder's sizes.
set gated_branch_size 4
# Clock gates of the core clock whose registers end later or start earlier
# than the median of the core registers by more than this window (ns) are
# moved up their branch or delayed; 0 leaves them where the builder put them.
set gate_balance_window 0.12
# Buffers and inverters of the ungated trees that drive other clock cells
# and are below this size take it once the tree is built; 0 keeps the tree
# builder's sizes.
set trunk_buffer_size 8

# global route
# 1: setup repair on the global routes changes the cells of failing paths
# alone
set repair_few_cells 1

# eco round
# While the core registers' skew on the routed wires is over the round's
# aim, buffers and inverters below this size on the late registers' clock
# paths take it.
set late_clock_size 8
