# tcm_chip layout settings of the ACS width 8 derivative (release 2.0), by
# stage: release 1.1's flow/settings.tcl with the derivative's outline and bands

# run
set design tcm_chip
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# floorplan: the core is square and everything else follows from its side.
# The outline is fixed at RTL freeze from the measured cell area; until then
# the side is the plan's estimate from about 800,000 um2 of routed cells.
set core_side 1667.0
set outline_final 0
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
set acs_band_1 298.0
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
set ring_width 10.0
set ring_spacing 3.0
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
