Placed timing at ACS_WIDTH 4
============================

These runs took the complete RTL through the flow to placement (synthesis,
floorplan, power grid, scan flops, placement) and read timing at the slow
corner with 5% derates and 3% setup uncertainty, ideal clocks and placement
parasitics, in the modes func, bist and shift. The target before the clock
tree is a core WNS no worse than -0.36 ns (5% of the period) in func and bist.

=====================  ==========  ==================  =============  =========  =========
run (UTC)              RTL         change              WNS func/bist  TNS        hold WNS
=====================  ==========  ==================  =============  =========  =========
23-Dec 23:37           1f31e2e     baseline            -2.939         -311.2     -0.725
24-Dec 00:14           e9875a3     local resets etc.   -0.146         -1.13      -0.725
24-Dec 00:31           f1c5fc9     same logic, rerun   -0.749         -9.31      -0.725
24-Dec 00:35           389877b     RATE in the tile    -1.785         -8.10      -0.727
24-Dec 00:37           389877b     repair, legalize    -0.870         -51.8      -0.723
24-Dec 00:40           90e83c5     SRAM clock lead     -0.146         -2.01      -0.677
24-Dec 00:42           844ff0f     regions joined      +0.486         0.0        -0.680
=====================  ==========  ==================  =============  =========  =========

Shift mode met setup from 00:14 on (+2.77 ns) once the forwarded clock's
bound in shift was corrected.

What the paths showed and what followed:

* The datapath reset left one flop in the reset control and reached some
  5,000 flops in both tiles through chains of small repair buffers (recovery
  -2.94 ns). Each tile and the splitter now take the datapath reset through a
  stage of their own, and each SRAM wrapper has its own chip-reset stage. The
  BIST bundle (-1.02 ns to the A_BIST_DIN pins of twelve macros) is registered
  once more inside each wrapper. The splitter compares its symbol count with a
  registered LENGTH-1 instead of a 32-bit sum.
* RATE reached the tiles' subset-metric tables and reslicers from copies that
  sat in tcm_core outside both tile regions (-0.75 ns); the copy now lives in
  each tile.
* The traceback's path to the decision banks' enables crossed the ACS band on
  unrepaired nets (-1.79 ns). The placement stage now repairs slew,
  capacitance and setup after global placement, legalizes, and repairs setup
  once more on the legal rows.
* Legalization then moved repair buffers up to 707 um, because they belonged
  to no tile group and the tile regions are exclusive, so 582 cells of each
  tile sat outside it. Added cells now join the region in which repair placed
  them before each legalization; the largest move fell to 147 um.
* The SRAM read registers miss without the planned 0.5 ns lead of the SRAM
  clocks (-0.86 ns). Before the tree the constraints now give the registers
  that latency, as planned; the clock-tree stage has to build it.

The hold misses (-0.68 ns) are at the SRAM data and BIST inputs, as the
design review expected; they are repaired after the clock tree. Utilization
at the last run was 44.9% of the 1,650 um core less SRAMs, halos and keep-out,
so the outline can shrink at RTL freeze.

The 00:31 run shows how far placement alone moved the worst path on logic
that had not changed (the clock mux change between the two runs acts only in
test mode): the reported slack went from -0.146 to -0.749 ns.
