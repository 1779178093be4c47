ECO 1, the input symbol map, on release 1.1's layout (run r3)
=============================================================

Run r3 is a clean checkout of commit f667f09 built from an empty folder at
8 threads: release 1.1's flow from synthesis to GDS, then the ECO stage in
build/eco1 on the release's routed database of the same make. The ECO's
sign-off figures were recorded with ``signoff run --record`` on that build
(commit 5d01201 holds them), and ``make signoff SIGNOFF_ARGS=--release`` then
ran the whole sign-off and the project's checks on both layouts, after a
pull of 5d01201 that changed no input of any stage.

Release 1.1's final DEF came out byte for byte as before the ECO work::

    578b74bf88b14781e84953e1c257d43e30cdf7165567e46834c3447cbcfa5e44  build/flow/final.def

which is the checksum of a clean checkout of commit 551adc2 built at 8
threads. The ECO's own DEF came out the same in three builds (sha256
1402a672...).

The patch
---------

eco/eco1/rtl.patch changes three files of the frozen RTL (26 lines in, 4
out): INPUT_MAP and its read entry in tcm_regs, the map in tcm_splitter and
the wiring in tcm_core. eco/eco1/bench.patch adds the bench's input_map run
and register checks (70 lines in, 7 out). Sign-off counts 31,928 cells in the
resynthesised copy against 31,954 in release 1.1's synthesis.

flow/eco_cones.py simulates the routed netlist and the new one from the same
random values on every register, port and macro output, and finds two new
registers (INPUT_MAP) and twelve register inputs whose next state changed:
the SPI read register's bits 0 and 1 and the step word's bits 30 to 39. It
copies their cones from the new netlist until a routed net carries the same
values. The FIFO read data that the map needs exists in the routed netlist
only qualified by pop, because the release's synthesis merged the FIFO
multiplexer's last stage into the step word's select; twelve nets were
therefore matched under the condition in which the step word reads them.
Each cone is checked on fresh random values as it is made, and the whole
patched netlist at every register, macro and output; sign-off's equivalence
check then proves the final netlist equal to the resynthesised RTL.

======================================  =======
patch (build/eco1/edits.txt)            cells
======================================  =======
new cells of the copied cones           86
INPUT_MAP scan flip-flops               2
cells swept because they fed only the   41
replaced cones
======================================  =======

The new flip-flops take core_clk from the nearest register-file leaves with
room under the fanout limit of 8 (clknet_leaf_105 and clknet_leaf_103; both
on one leaf gave it 9, which sign-off's electrical check failed) and follow
u_core.u_regs.length[16] in chain 2, which now holds 1,945 flip-flops
(build/eco1/scan_chains.txt, written by the ECO stage).

Timing and repair
-----------------

After the patch the worst setup path ran from the FIFO's read pointer
through the release's pop and multiplexer logic (6.9 to 7.7 ns into the
cycle at the slow corner) and then through about ten levels of the copied
map and step word logic to u_core.u_splitter.symbols[37]: -1.21 ns. The
INPUT_MAP nets themselves (about 1.9 mm from the register file in the
south-east to the splitter) were not the limit. Sign-off counted 88 cells
added and 230 nets rerouted on that patched layout, inside the size goals.

The repair had to recover that, with every start cell held in place:

============================================  ======  ======  ============
repair                                        cells   nets    setup (ns)
============================================  ======  ======  ============
buffers only, start cells frozen in size      227     475     +0.113
repair in small timed steps                   98      -       -0.762
new cells at the middle of their nets         -       -       -5.56 before
                                                              repair
sizing start cells in place, then buffers     129     472     +0.110
one sizing round, then buffers                157     -       +0.113
============================================  ======  ======  ============

Cells and nets are sign-off's frozen figures where given, setup the ECO
stage's own reading. The run keeps the fourth: repair sizes a start cell
only where the new size fits where the cell stands (inside its row and
region, clear of neighbours and blockages; 24 kept, the rest taken back),
puts back every cell that repair legalized elsewhere, and buffers the rest
once sizing gains nothing more (41 buffers). Both size goals are missed and
stand in signoff/pending. Resynthesising the patch's cone against the
layout's arrival times would shorten the logic behind the late nets, and
was not tried.

Figures of run r3
-----------------

Sign-off's frozen check on the final layout against release 1.1's routed
DEF (every item passed: ports, pins, pin order, outline, placement with the
41 removed cells listed)::

    cells_added=129 cells_removed=41 cells_resized=24 cells_moved=0 nets_rerouted=472

Worst slack in each mode, sign-off's timing (slow corner with maximum RC,
fast corner with minimum RC, 5% derates):

=====  ======  ===============  ===============  ===============  ===============
mode   corner  setup, run r2    setup, run r3    hold, run r2     hold, run r3
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.103           +0.117           +0.250           +0.250
func   fast    +1.666           +1.667           +0.078           +0.078
bist   slow    +0.103           +0.117           +0.250           +0.250
bist   fast    +1.666           +1.667           +0.078           +0.078
shift  slow    +3.181           +3.183           +0.250           +0.250
shift  fast    +3.021           +3.022           +0.078           +0.078
=====  ======  ===============  ===============  ===============  ===============

The worst path of func and bist is now one into tile 1's ACS (+0.117 ns);
release 1.1's worst, from tile 1's traceback to a decision bank's clock gate,
reads +0.121 ns against +0.103 ns. We did not trace why it moved. The worst paths through the new logic at the slow corner in func:

===========================================  ======================================  ========
endpoint                                     from                                    slack
===========================================  ======================================  ========
u_core.u_splitter.symbols[38] D              u_core.u_in_fifo.rd_ptr_gray[3] Q       +0.336
u_core.u_spi.read_hold[0] D                  u_core.u_spi.reg_addr[6] Q              +2.352
u_core.u_regs.input_map[0] D                 u_core.u_spi.u_request_sync.u_stage2    +3.086
u_core.u_spi.read_hold[0] D                  u_core.u_regs.input_map[0] Q            +3.887
===========================================  ======================================  ========

The least hold into the patched cones is +0.190 ns at the fast corner
(symbols[35] scan input). The project's checks on the ECO's layout
(make eco1-signoff):

==========================  ==========================================================
check                       run r3
==========================  ==========================================================
clocks                      insertion 2.500 ns, core skew 0.503 ns slow in func and bist,
                            0.505 ns in shift, 0.296 ns typical, 0.175 ns fast; link
                            ports within 55 ps
clock-buffer IR drop        3.53 mV against 14.4 mV (sign-off's drop at the virus power)
IR at 1.25 times virus      4.95 mV (0.41%) on VDD, 3.64 mV (0.30%) on VSS, worst clock cells
                            4.95 and 3.64 mV
utilization                 52.4% (719,509 um2 of cells in 1,373,445 um2)
scan shift                  chains of 1,943, 1,943 and 1,945 flip-flops from the ECO's
                            chain list, with rst_n high and low
four-state start            passes
hand-off read-back          passes; the Liberty models read at most 0.190 ns less than
                            the flat chip (slow corner)
==========================  ==========================================================

Picture
-------

.. image:: eco1_cells_r3.png

The layout of run r3 with the patch's 88 cells in red (the map at the west
end of the centre channel, INPUT_MAP and the read path in the register file
in the south-east) and repair's 41 cells in blue, along the splitter's pop
and FIFO multiplexer nets, drawn by ``make eco1-image``.

What failed or went unchecked
-----------------------------

* The size goals are missed (above) and stand in signoff/pending.
* The first ``make signoff`` of run r3 failed the ECO's record check on
  timed_endpoints, which the record run (bench, size, placement, slack,
  exceptions, power, routing) does not write, and stopped the ECO's IR maps,
  which read release 1.1's instance power because flow/finish.mk sets
  sign-off's output folder; the clock-buffer IR check read release 1.1's
  drop for the same reason. After commit 0f5ad43 ``make eco1-signoff
  SIGNOFF_ARGS=--release`` ran again on the same build and read the ECO's
  own files: every check but goals passed, record included.
* The lock check is not applicable in a clean checkout without the limits'
  source folder beside it; in the working checkout it passes for
  tcm_chip_eco1 (2 of 2).
* Sign-off's mutant draw placed no mutant in the map or the register. The
  bench's new checks were seen to fail on faults planted by hand in a copy
  of the RTL, not by sign-off.
* The patch's cone was taken from the resynthesised netlist as it stands; a
  resynthesis of that cone against the layout's arrival times was not
  tried.
* Why release 1.1's worst path reads 0.018 ns better on the ECO's layout
  was not traced.
