Release 2.0: the ACS width 8 derivative on its 52% outline
==========================================================

Run d2 is the derivative's layout on the outline derived at RTL freeze (core
1,671.0 um, 441 rows; die 2,391.0 um square, 5,716,881 um2), with the
closure made at each violation's cause. Run r8 is the release run: one
``make signoff SIGNOFF_ARGS=--release`` of a clean checkout, all three
layouts from an empty folder.

* Run d2: build/acs8 of the working checkout at 8 threads. Flow and
  settings as committed at cb2da2b (RTL patches at e1a60aa and d1c4fa6,
  flow at 3602e8d, settings at d025456); final DEF sha256
  d81697e4527692305e94be5ff779be81fd9461f5f471f6ebf3ae96d4c1d01fe9,
  built twice (the second time after a comment in acs8/settings.tcl
  changed every stamp) with the same DEF.
* Sign-off of d2: ``make acs8-signoff SIGNOFF_ARGS=--release`` (16:36 to
  17:31 UTC, with the project's checks, 55 minutes), then ``--only
  crossings,rebuilt,record`` and the record's checks again after the
  crossing entry (7c87f71), the committed hand-off views and the new record
  row (ded6c78).
* Trial layouts between d1 and d2 are named below by what they lacked; they
  were stopped or superseded, and only their figures quoted here are kept.

Closure by class
----------------

Tile 1's decision-bank clock-gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause, read from run d1's routed timing (8_droute.timing.func.slow) and its
cell positions: the enable of u_tile1.u_decbank1's clock gate started at
u_traceback.state[1] (die y 1,629 um, at the foot of tile 1's ACS band),
went through the 16-to-1 decision select and the bank decode, with one cell
placed below the upper SRAM strip (y 1,474 um) and back, and ended at the
gate by the outer strip (y 1,878 um). Two of its wires loaded a size-1 and a
size-2 cell with 0.146 and 0.123 pF (2.6 ns of the path's 5.95 ns). The
gate's clock arrived at 1.124 ns against the launch's 2.302 ns, since the
gate climbs the tree so that its SRAM leads its registers. Both causes
stood: the distance across the taller band, and the gate's early clock.

Fix: the enable's source (acs8/traceback_read.patch, commit e1a60aa). A
decode step reads all four banks, so no bank enable or gate enable waits for
a decision. The function at the ports is unchanged (sign-off's bench 17 of
17, 7.191 cycles per 4D symbol), and the reads cost power (below).

=======================================  ==============  ==============
gate enable, setup at the slow corner    run d1          run d2
after detailed routing, before the ECO
=======================================  ==============  ==============
u_tile1.u_decbank0 (func, bist)          -0.035 ns       +1.844 ns
u_tile1.u_decbank1 (func, bist)          -0.082 ns       +1.661 ns
u_tile1.u_decbank2 (func, bist)          +0.039 ns       +1.596 ns
u_tile1.u_decbank3 (func, bist)          +0.126 ns       +2.126 ns
u_tile0, worst of four (func, bist)      +0.351 ns       +2.179 ns
every bank (shift)                       +31.66 ns       +33.34 ns
=======================================  ==============  ==============

The figures come from one session a mode at the slow corner on each run's
8_droute database with its extracted wires.

The first ACS cycle (design review D2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 52% outline with the traceback patch, placement read -0.104 ns at
the slow corner, from u_tile0.u_ctrl.first_step into u_tile0.u_acs.low[40]
(d1: +0.204 ns), below the 0.1 ns of D2. acs8/select_copies.patch (commit
d1c4fa6) made the duplication that the specification describes: two copies
of the six select registers inside u_acs, loaded from the tile control's
next values under its reset, one per four lanes. Placement then read +0.502
ns. The first cycle stays the worst core path after routing:

==========================  ==============  ==============
first ACS cycle, slow       run d1          run d2
==========================  ==============  ==============
placement                   +0.204 ns       +0.502 ns (worst core path)
detailed route, before ECO  +0.063 ns       -0.036 ns
sign-off                    +0.228 ns       +0.056 ns
==========================  ==============  ==============

With the copies the first cycle is a path from a copy in u_acs (for
example copy_group[2]) through the select, the add and two compares; at
detailed routing it is still below 0.1 ns, and the ECO round mends it. The
copies raised tile 0's ACS band density from 60.0% to 63.7% and the global
route's congestion (next class). The assertion select_copy_equal runs in
sign-off's bench; ``make acs8-faults`` stops the faulted copy
(late_select_copy) on it and the reversed B step on read_before_write_early,
while the unfaulted virus run passes.

Congestion in the ACS bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the copies and timing-driven placement alone, global routing had 97
gcells over capacity, all in the two ACS bands (mostly the metric
registers' value bits and the gated clock branches of the ACS cells), and a
trial layout lost -0.491 ns at detailed routing on a size-1 NOR of the first
ACS cycle whose net detoured to 0.095 pF (+0.111 ns at global route). Cause:
more wires per gcell in the ACS bands than global routing's estimate of the
detours. Fix: routability-driven placement for the derivative
(place_routability, flow commit 3602e8d). Run d2: 59 gcells over capacity by
one to three tracks (37 in tile 0's ACS band, 22 in tile 1's), no
overflowing edge, adjusted overflow 66 tracks in the first and the last
round; detailed routing 0 violations, 0 antenna nets. Run d1 had 13 gcells,
each one track over.

Core clock skew
~~~~~~~~~~~~~~~

Cause, read from every core register's arrival and clock path in run d1,
after the tree and after detailed routing: the latest registers were behind
the ACS cells' clock gates, whose own trees were four levels of size-1 and
size-2 inverters over up to 300 um (tile 0, g_row[7].g_column[2]: gate to
register 0.43 ns estimated, 0.60 ns routed); the ungated registers moved by
+0.02 ns on average, the gated ACS branches by +0.15 ns (tile 0) and +0.08
ns (tile 1). And the tree builder balances a clock gate's pin as one sink,
not the registers behind it, so whole gated groups stood at either end of
the spread (after the tree in the first trial on this outline: 2.078 ns at
tile 0's subset-metric gates to 2.487 ns behind tile 1's ACS cell and stage
gates).

Fix, in the clock tree script (flow/cts.tcl, settings gated_branch_size and
gate_balance_window): every buffer and inverter behind a clock gate, and the
one driving its clock pin, is made at least size 4 after the tree (370 cells
in run d2); after the SRAM clock lead, each core-clock gate whose registers
end more than 0.12 ns after the median register moves up its branch, and
each whose registers start more than 0.12 ns before it takes buffers ahead
of its clock pin (run d2: 2 moves up, 2 delay buffers).

==========================================  ==============  ==============
core register skew, slow corner             run d1          run d2
==========================================  ==============  ==============
after the tree (placement estimate)         0.312 ns        0.306 ns
after global routing                        0.514 ns        0.308 ns
after detailed routing, before the ECO      0.622 ns        0.459 ns
after the ECO round                         0.530 ns        0.457 ns
sign-off's clocks (make check-clocks)       0.530 ns        0.457 ns
insertion, latest register                  2.460 ns        2.470 ns
==========================================  ==============  ==============

The ECO round sized no clock cell in run d2 (27 in d1). In shift, where the
link and SPI registers join core_clk behind their test muxes, the skew reads
0.504 ns slow.

The BIST fail flag's port B term in func (crossings)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's crossings check failed 19 of 20 in run d2: an unlisted path from
u_reorder.u_ram.b_dout (link_clk in func) to u_reorder.u_ram.bist_fail
(core_clk). Cause: placement's repair put a buffer between the register
b_macro_bist_en and the macro's B_BIST_EN pin, so func's constant on that
pin no longer reaches the compare gate, as it does in releases 1.1 and
1.2.1. The path is false in func: port B's compare term is ANDed with
b_macro_bist_en, a core-clock register that loads the BIST controller's
port B enable, 0 in func and from reset. Fix: a [[crossing]] entry of
scheme other for func in the derivative's sign-off configuration, with that
reason (the shared constraints stay as they are, so that both earlier
releases build byte for byte). Crossings then passed 21 of 21.

Record and hand-off
~~~~~~~~~~~~~~~~~~~

The record check failed 13 of 16 against run d1's row (power, synthesis
cells and wire length moved beyond their bands) and rebuilt 0 of 1 before
handoff/acs8 existed. The row was recorded from run d2 (``signoff run
--record``) and the views copied by ``make acs8-handoff-copy``; then
``--only crossings,rebuilt,record`` passed crossings 21 of 21 and rebuilt 4
of 4, and the record's own checks with it (bench, size, placement, slack,
exceptions, power, routing, constrained, record; 17:45 to 17:55 UTC) passed
all nine, record 15 of 15.

ECO round by kind
-----------------

Cells new or changed between the detailed-route database and the ECO
round's, physical cells left out (counted from the two DEFs of each run):

======================================  ==========  ==========
kind                                    run d1      run d2
======================================  ==========  ==========
buffers added                           171         240
hold cells (delay cells) added          4           7
other cells added (restructured logic)  144         0
cells removed                           132         0
buffers and inverters sized             806         61
logic cells sized                       714         38
clock buffers and inverters sized       27          0
rounds, setup after each (ns)           -0.082,     -0.036,
                                        -0.036,     +0.009,
                                        -0.036,     +0.009,
                                        +0.007      +0.009
nets routed again                       4,230       626
======================================  ==========  ==========

Timing by stage (run d2)
------------------------

Worst setup / worst hold in ns, the flow's reports (one session for each
mode and corner; before the tree the clocks are ideal):

==========  ===============  ===============  ===============  ===============
stage       func slow        func fast        shift slow       shift fast
==========  ===============  ===============  ===============  ===============
placement   +0.489 / -0.628  (not reported)   +2.463 / -0.628  (not reported)
clock tree  +0.137 / +0.137  +1.719 / +0.080  +2.835 / +0.137  +2.836 / +0.080
global      +0.009 / +0.078  +1.633 / +0.012  +3.002 / +0.078  +2.867 / -0.002
route
detailed    -0.036 / +0.064  +1.590 / +0.001  +2.993 / +0.064  +2.952 / +0.001
route
ECO round   +0.009 / +0.229  +1.590 / +0.074  +2.998 / +0.229  +2.954 / +0.074
==========  ===============  ===============  ===============  ===============

bist reads as func at every stage. Sign-off (slow 1.08 V, 125 C, maximum
RC; fast 1.32 V, -40 C, minimum RC), worst setup / worst hold in ns:

=====  ===============  ===============  ===============
mode   slow             typical          fast
=====  ===============  ===============  ===============
func   +0.043 / +0.254  +1.045 / +0.145  +1.619 / +0.076
bist   +0.043 / +0.254  +1.045 / +0.145  +1.619 / +0.076
shift  +3.036 / +0.254  +3.032 / +0.145  +3.020 / +0.076
=====  ===============  ===============  ===============

Worst paths at sign-off: +0.043 ns from the spi_mosi pad into
u_core.u_spi.shift[0] (the SPI input budget, the host's 20 ns share, as in
releases 1.1 and d1); the worst core_clk path +0.056 ns, the first ACS cycle
from u_tile0.u_acs.copy_group[2] into u_tile0.u_acs.low[4]; hold +0.076 ns
at the fast corner in every mode.

Run d1 against run d2
---------------------

===============================  ==========================  ==========================
item                             run d1 (estimated outline)  run d2 (52% outline)
===============================  ==========================  ==========================
core, die                        1,667 um, 2,387 um          1,671.0 um, 2,391.0 um
die area                         5,697,769 um2 (no goal)     5,716,881 um2 (goal 5,717,000)
RTL patches after width          none                        traceback_read, select_copies
cells at synthesis (size check)  38,513 (6,095 registers)    40,300 (6,123 registers)
band densities at placement      60.0%, 68.6%                63.7%, 69.7%
routed cells (sign-off)          806,474 um2, 49,598 placed  814,911 um2, 50,378 placed
utilization (make check-         52.7% of 1,530,491 um2,     52.8% of 1,543,992 um2,
utilization)                     open                        passes
congestion at global route       13 gcells, 0 edges          59 gcells, 0 edges
detailed route, before ECO       -0.082 / +0.034 ns          -0.036 / +0.001 ns
ECO cells new or changed         2,053                       346
skew before the ECO, slow        0.622 ns                    0.459 ns
sign-off setup / hold            +0.041 / +0.074 ns          +0.043 / +0.076 ns
worst core_clk path, sign-off    +0.228 ns                   +0.056 ns
throughput                       7.191 cycles per 4D symbol  7.191 cycles per 4D symbol
virus power (typical)            50.13 mW                    51.24 mW
IR at 1.25 times, VDD / VSS      5.35 / 4.29 mV              5.63 / 4.40 mV
sign-off IR at virus power       3.98 mV                     3.74 mV
scan chains (flip-flops)         2,032, 2,032, 2,031         2,041, 2,041, 2,041
mutants                          27 of 30, 18 of 20          28 of 30, 18 of 20
===============================  ==========================  ==========================

Power and IR drop (run d2)
--------------------------

* Power of the virus run (sign-off, typical corner): 51.24 mW, of which
  11.25 mW clock, 20.10 mW sequential, 8.27 mW combinational, 1.23 mW SRAMs
  and 10.39 mW pads. Against run d1 (50.13 mW) the SRAMs take 0.11 mW more
  (three more bank reads per traceback decode step), the registers and
  clock 0.67 mW more (the select copies, the gated branches at size 4 and
  the read registers of all four banks), the logic 0.33 mW more.
* IR drop at 1.25 times the virus power (make ir-maps, 51.1 mW of core
  cells and SRAMs): 5.63 mV (0.47%) on VDD, at u_core.u_mbist.addr_b[3] and
  the clock buffer clkbuf_9_7_0__014_ beside it in the channel (die 1,292,
  1,205 um); 4.40 mV (0.37%) on VSS at the clock buffer clkbuf_leaf_5__014_
  (853, 1,633 um, tile 1). Both are under 12 mV, half the 24 mV limit, so
  the TopMetal1 pitch stays single. Clock cells: 3.74 mV worst at the virus
  power against 14.4 mV (make check-clock-ir). Sign-off's IR at the virus
  power: 3.74 mV (0.31%). Maps: runs/acs8_ir_maps.rst.

Throughput and memory BIST
--------------------------

The virus run of sign-off's bench prints ``FIGURE cycles_per_symbol 7.191``
on the derivative's RTL with both patches, against 7.5. Memory BIST on the
final netlist: sign-off's gatesim runs final/test=bist and both
final/test=bist_fault runs (macros 9 and 12, ten sessions) on the routed
netlist of run d2 and pass from all four start states (seeds 1 to 3 and all
ones); gatesim 24 of 24.

The project's checks (run d2)
-----------------------------

All passed, each with its bad-input test failing as it must: clocks in every
mode and corner (table above; link port registers within 80 ps of their
mean slow, 34 ps fast; SRAM lead 0.420 to 0.847 ns slow in func), clock-buffer
IR, IR maps at 1.25 times, hand-off read-back, pinout (64 pads on the
2,391.0 um die at a 107 um pitch), four-state start (355 samples in 1,500 ns
after rst_n rose), floorplan and utilization (52.8% routed), and scan shift
through three chains of 2,041 flip-flops each (make check-scan, rst_n high
and low).

Release run r8
--------------

Run r8 built a clean checkout of commit df62184 (RTL patches, flow,
settings, sign-off configuration, hand-off views, record row and pending
list as they stand for release 2.0) from an empty build folder with one
``make signoff SIGNOFF_ARGS=--release`` at 8 threads, 17:46 to 20:17 UTC
(150 minutes; its first 10 minutes ran beside the record check of run d2, below). Final DEFs, sha256:

====================  ================================================================
layout                final DEF sha256
====================  ================================================================
release 1.1           578b74bf88b14781e84953e1c257d43e30cdf7165567e46834c3447cbcfa5e44
ECO 1 (release 1.2.1) 58e572af262c973fb72b64f5ab03921f1eaab4ee7a62d33a8fc2229cfeb05669
release 2.0           d81697e4527692305e94be5ff779be81fd9461f5f471f6ebf3ae96d4c1d01fe9
====================  ================================================================

The first two are those of runs r5, r6 and r7, the third that of run d2.
Sign-off::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tcm_chip_acs8: 30 passed; not applicable: lock, frozen, levels, faults

The lock is not applicable beside a clean checkout (the limits' source
folder is not there); in the working checkout it passes 3 of 3 at all
three levels. Every project check passed on all three layouts, each with
its bad-input test failing as it must, and the make ended with exit 0.

What failed or went unchecked
-----------------------------

* Sign-off of run d2 at the release bars first failed crossings, rebuilt
  and record (above); each was fixed at its cause and passed in the
  targeted runs, and all three passed in run r8.
* The first ACS cycle is still the worst core path at detailed routing
  (-0.036 ns before the ECO round) and has +0.056 ns at sign-off. With the
  copies in, a further step would be a pipeline change, which the
  throughput goal does not leave room for (a stall cycle gives 7.82 cycles
  per 4D symbol).
* The SPI input path keeps +0.043 ns at the slow corner, as in release 1.1.
* Hold at the fast corner after detailed routing is +0.001 ns before the
  ECO round; the round restores +0.074 ns.
* The crossing entry for port B's compare term in func is a reasoned
  listing, not a structural fix: the buffer between b_macro_bist_en and
  B_BIST_EN stays.
* The faults planted for the derivative run on the project's simulator
  only, outside sign-off.
