Release 2.1: spare cells in the derivative
==========================================

Run d3 is release 2.0 laid out again with 40 groups of spare cells, on the
same outline (core 1,671.0 um, die 2,391.0 um square) from the same RTL,
bench and shared constraints, with the derivative's own constraints file
for port B's BIST compare term. Run r9 is the release run: one ``make
signoff SIGNOFF_ARGS=--release`` of a clean checkout, all three layouts
from an empty folder.

* Run d3: build/acs8 of the working checkout at 8 threads, flow and settings
  as committed at de813d3 (the ECO round at de813d3, the global-route repair and settings at 72a07bf); final DEF sha256 2082163b59005150c985d52defcbd140e27847547088344bc49f1a0aa93a573e.
* Sign-off of d3 in the working checkout: ``signoff run`` of tcm_chip_acs8
  with ``--only bench,size,placement,slack,exceptions,power,routing,constrained,ir,record --record``
  (9 passed, the record row renewed), then make ir-maps and make
  acs8-record. lock, structure, crossings, grid, equiv, antenna, macros,
  parasitics, electrical, corners, rtl, clocks, sdc and ir passed on trial t5
  in the working checkout; every check ran on d3 in the release run r9.
* Trial layouts t1 to t7 came before d3 and are named below by what they
  lacked. They were stopped or superseded, and only the figures quoted here
  are kept. Trial c1 is release 2.0's flow with the derivative's own
  constraints and no spares, run to tell the two changes apart.

Spare groups
------------

make acs8-spare-map maps ECO 1's patch onto the nine spare kinds, proves
each map equal to the patch, and finds the fewest groups that hold each
part: the input map 4 groups (6 mapped by area, 5 with gate
substitutions), u_regs 2, both places joined 5, the whole in one piece 7.
A change of ECO 1's size takes five groups. flow/spares.tcl gives each
control unit five groups within 200 um of one of its cells, the input path
and u_regs ten. With groups shared between units in reach, that is 40
groups at eight places (log of 4_place)::

    spares: 40 groups, 8926.8 um2
    u_core.u_link_rx     2 changes  10 groups wanted,  10 added ... also within 200 um of u_core.u_in_fifo, u_core.u_splitter, u_core.u_tile0.u_ctrl
    u_core.u_regs        2 changes  10 groups wanted,  10 added ... also within 200 um of u_core.u_spi
    u_core.u_reorder     1 changes   5 groups wanted,   5 added ... also within 200 um of u_core.u_link_tx, u_core.u_tile0.u_reslice
    u_core.u_mbist       1 changes   5 groups wanted,   5 added ... also within 200 um of u_core.u_tile1.u_reslice

=======================  ======  ==============================================  ==========
region                   groups  cells                                            area (um2)
=======================  ======  ==============================================  ==========
u_top_west (input path)  10      180                                             2,231.7
u_top_control (SPI, regs) 10     180                                             2,231.7
u_top_east (reorder, tx) 5       90                                              1,115.9
u_top_bist               5       90                                              1,115.9
u_tile0_acs              1       18                                              223.2
core's west edge         4       72                                              892.7
u_tile1_acs              4       72                                              892.7
u_tile1_symbol           1       18                                              223.2
total                    40      720 (80 NAND2, 80 NOR2, 80 INV, 80 MUX2, 40     8,926.8
                                 AOI21, 40 OAI21, 40 XOR2, 40 BUF4, 40 flip-
                                 flops, 160 tie-low, 40 tie-high)
=======================  ======  ==============================================  ==========

handoff/acs8/spares.rst lists every spare with its die coordinates, and
make acs8-spares checks that every spare input is on a tie cell of its group
and every output open (its test puts a spare output on a net and must
fail). The placed picture runs/acs8_placed.png marks the spares in dark red.

Utilization (make check-utilization, d3): 53.7% with the spares (828,564
um2 of routed cells in 1,543,992 um2), 53.1% without them, against 52% and
1.5 points. The spares take 0.58 points, against the plan's 0.54. The check
misses by 0.2 points; see Utilization below. The spares draw no measurable
power (under 0.005 mW of the virus run's 52.13 mW).

The two simulators' throughput figures
--------------------------------------

The project's simulator read 7.198 cycles per 4D symbol on the virus run,
sign-off's 7.191, on the same RTL. The cause is the time base, not a race or
the count. No RTL or bench file sets a timescale, and the project's file
list puts the kit's cell and pad models first, whose last directive
(`timescale 1ns/10ps) carried into every file after them. The bench's half
period of core_clk (3.63635 ns) was rounded to 3.64 ns, so the clock ran at
7.280 ns while the bench divides by 7.2727 ns. Sign-off's simulator builds
the bench at 1ns/1ps and ran the clock at 7.272 ns. With the same time base
in both simulators all 2,904 arrival times at the output sink were
identical, also with seeds 1, 2, 7 and 12,345, and at 1ns/10ps with the 162
steps where a core clock edge falls on a link clock edge. By the bench's own
definition 7.191 is right (12,657 core clock edges counted over the span,
7.1915 a symbol). The project's simulator now runs every file at 1ns/1ps
(tools/tools.mk), and its virus run reads ``FIGURE cycles_per_symbol
7.191`` (make build/acs8/faults/reference/outcome). Nothing in the RTL or
the locked bench changes.

Port B's BIST compare term
--------------------------

constraints/tcm_chip_acs8.sdc sets, in func and bist, each SRAM BIST
enable's constant on the output where its macro pin's net starts, found by
query through buffers and inverter pairs (13 registers, of which four
reached their pins through a repair inverter pair in run d2). The net stays
open to repair. Without the [[crossing]] entry, sign-off's crossings check
passed on trial t5 (20 of 20) and on d3 in run r9 (see below).

B_BIST_EN has no timing check of its own in the dual-port SRAM's Liberty,
so its hold in shift is read at the loads of its register,
u_core.u_reorder.u_ram.b_macro_bist_en, in sign-off's shift mode with
sign-off's parasitics (one session a corner):

==========================================================  ===========  ===========
load of b_macro_bist_en, hold in shift                      slow         fast
==========================================================  ===========  ===========
b_macro_bist_data (the next register of the scan chain)     +0.521 ns    +0.178 ns
bist_fail (port B's compare term)                           +1.059 ns    +0.377 ns
u_b_macro_gate (port B's clock gate enable)                 +1.065 ns    +0.408 ns
b_read_pending                                              +1.102 ns    +0.424 ns
==========================================================  ===========  ===========

(scripts/bist_enable_hold.tcl on build/signoff/tcm_chip_acs8, run d3)

Closure by class
----------------

Placement repair with the derivative's constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the BIST enables constant at their registers the timing-driven
placement and its repair came out differently: placed setup -1.05 ns at
tile 1's u_bmu.pair_metric (a select from u_ctrl.active_buffer whose
repair buffers legalization had moved across the symbol strip, trial t2),
and -1.24 ns with the same constraints and no spares (trial c1's placement).
The tree stage's repair mends it in both (c1 +0.192 ns after the tree,
+0.055 ns on the global routes, -0.032 ns before its ECO round, met after
one round). So the placed figure is the constraints', not the spares', and
it needs no fix of its own. d3 reads +0.291 ns placed.

Spares in the densest spot
~~~~~~~~~~~~~~~~~~~~~~~~~~

Trials t1 and t2 put each unit's groups in a pile on the cell nearest the
median of its cells, where the logic is densest, and t2 ended its ECO round
at -0.357 ns with a core skew of 0.49 ns. d3 puts one group to a 25 um bin,
the emptiest within 150 um of the unit's median, so legalization moves
fewer placed cells. No gcell over capacity on d3's global routes lies
within 212 um of a spare.

Tile 1's clock tree
~~~~~~~~~~~~~~~~~~~

Cause: with the spares the tree builder left a size-4 buffer five levels
below the root on the way to tile 1 (clkbuf_5_0_0, 0.42 ns into 0.19 pF,
where size 8 takes 0.19 ns), so 2,359 registers of tile 1 came out after
2.3 ns and the core registers spread from 1.94 to 2.50 ns after the tree
(trial t3). Taking the spares off that placement before the tree gave the
same late tree, so the cause is the tree's sizing on this placement, not
the spares' presence. Fix (flow/cts.tcl, trunk_buffer_size 8): the
buffers and inverters above the clock gates on the clock paths of the
registers later than the median plus the balance window take size 8 (114
cells in d3), and the spread is 1.94 to 2.30 ns.

The gated-group balance
~~~~~~~~~~~~~~~~~~~~~~~

On t3's tree the balance moved 79 gates up their branches and added 81
delay buffers, and the spread grew to 2.13 to 3.39 ns (with the trunk
sizing, 53 moves, 99 buffers, 2.06 to 3.08 ns): a gate moved onto a trunk
net far away loads it with a long wire and delays every branch below, and
the next gates follow. Fix (flow/cts.tcl): a gate moves only onto the next
two nets up whose driver is within 100 um. d3: 5 moves, 4 delay buffers,
spread 1.94 to 2.31 ns (0.369 ns).

Core skew on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew grew from 0.369 ns after the tree to 0.595 ns after detailed
routing (trial t4: 0.616 ns after its ECO round, with the gated branches
already at size 4, where the round had no cell left to size). Fix
(late_clock_size 8 in the derivative's settings): the ECO round's cells on
the late registers' clock paths take size 8. d3: 0.595 ns after detailed routing, 20 clock cells made size 8 in the round, 0.563 ns after it (slow, flow's stage report).

Utilization
~~~~~~~~~~~

Trial t5 (global sizing on the global routes and in the ECO round) closed
timing (sign-off setup +0.063 ns, hold +0.070 ns, 69 of 69) but its routed
cells came to 835,520 um2 (54.1%): for a -0.009 ns miss on the global
routes the flow sized 2,012 cells (1,932 up) and added 317 buffers, 14,400
um2. Trial t6 repaired only the failing paths' cells on the global routes
(repair_few_cells), 827,357 um2 (53.6%), but its ECO round, which still
sized every cell together, had each repair taken back and ended at +0.005
ns in the flow and -0.004 ns at sign-off (one endpoint, tile 1's first ACS
cycle). Trial t7 also left electrical repair to the ECO round (53.4% after
detailed routing), but its round stayed at -0.09 ns on the first ACS cycle
and it was stopped. d3 repairs the failing paths' cells alone in the ECO
round too: three rounds from -0.174 ns to +0.024 ns, 224 cells changed, and
828,564 um2 (53.7%). The check misses by 0.2 points, 2,540 um2, after these
three attempts; acs8:utilization stands in signoff/pending with its cause.
Of the 13,650 um2 over release 2.0, the spares take 8,927 um2 and the
tighter first ACS cycle's repair the rest.

Sign-off's exceptions check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case analysis in the derivative's constraints is in a loop, and the
check wants a reason of three words or more right above the line; t5's run
failed there until the comment moved. 19 exceptions, each with its reason.


Run d2 against run d3
---------------------

=======================================  ==============================  ==============================
item                                     run d2 (release 2.0)            run d3 (release 2.1)
=======================================  ==============================  ==============================
spare groups                             none                            40 (720 cells, 8,927 um2)
band densities at placement, ACS         63.7%, 69.7%                    63.0%, 68.5%
band densities at placement, symbol      56.2%, 56.0%                    56.0%, 56.2%
setup at placement (func, estimate)      +0.489 ns                       +0.291 ns
after the tree, slow setup / hold        +0.137 / +0.137 ns              +0.127 / +0.076 ns
after the tree, fast setup / hold        +1.719 / +0.080 ns              +1.739 / +0.076 ns
core skew, insertion after the tree      0.306 ns, 2.330 ns              0.369 ns, 2.313 ns
global routes: overflow, gcells over     0 edges, 59 (37, 22 by tile)    0 edges, 80 (51, 25, 4 outside)
global routes, slow setup / hold         +0.009 / +0.078 ns              +0.001 / +0.110 ns
global routes, fast hold (worst mode)    -0.002 ns (shift)               +0.072 ns
detailed route, func and bist, slow      -0.036 / +0.064 ns              -0.174 / +0.103 ns
detailed route, func and bist, fast      +1.590 / +0.001 ns              +1.654 / +0.023 ns
detailed route, shift, slow              +2.993 / +0.064 ns              +3.077 / +0.103 ns
detailed route, shift, fast              +2.952 / +0.001 ns              +2.961 / +0.023 ns
core skew after detailed routing         0.459 ns                        0.595 ns
ECO round                                240 buffers, 7 hold cells, 61   102 hold buffers, 13 cells sized
                                         buffers and inverters and 38    for hold, 80 for setup (71 up),
                                         logic cells sized, no clock     20 clock cells made size 8; 224
                                         cell; 346 changed, 626 nets     changed, 458 nets rerouted
core skew, insertion at the end (slow)   0.457 ns, 2.47 ns               0.563 ns, 2.47 ns
sign-off setup, func and bist            +0.043 slow, +1.619 fast        +0.046 slow, +1.685 fast
sign-off hold, func and bist             +0.254 slow, +0.076 fast        +0.215 slow, +0.058 fast
sign-off setup / hold, shift             +3.036 / +0.254 slow, +3.020    +3.167 / +0.215 slow, +3.050
                                         / +0.076 fast                   / +0.058 fast
worst setup path at sign-off             spi_mosi -> u_spi.shift[0]      u_tile0.u_acs.copy_group[3] ->
                                         (core: copy_group[2] -> low[4]) low[65] (first ACS cycle)
routed cells, utilization                814,911 um2, 52.8%              828,564 um2, 53.7% (53.1%
                                                                         without spares)
power at the virus workload (typical)    51.24 mW (clock 11.22)          52.13 mW (clock 12.20)
IR at 1.25 times, VDD / VSS              5.63 / 4.40 mV                  5.92 / 4.47 mV
sign-off IR at the virus power           3.74 mV                         3.93 mV VDD, 3.06 mV VSS
listed crossings                         21 (one for port B's compare)   20
=======================================  ==============================  ==============================

The stage figures come from each run's stage reports (flow/stage_report.tcl,
one session a mode and corner), the sign-off figures from sign-off's slack,
power and ir checks, the IR maps from make ir-maps. Power rose 0.89 mW, all
of it in the clock (trunk and late clock cells at size 8); the worst drop
at 1.25 times sits at clkbuf_5_0_0__014_ (883, 1,659 um), the trunk buffer
that the tree left at size 4 and that now is size 8.

Sign-off and the project's checks
---------------------------------

Sign-off of d3 in the working checkout (``--only bench,size,placement,slack,
exceptions,power,routing,constrained,ir,record --record``)::

    PASS  bench        17 of 17 items passed
    PASS  slack        69 of 69 items passed
    PASS  power        5 of 5 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=52.133 ... setup_slack_ns=0.045848 hold_slack_ns=0.057909 ...

The worst setup path is the first ACS cycle, u_tile0.u_acs.copy_group[3]
to low[65] (+0.046 ns slow), which D2's select copies shortened; the worst
hold is an input FIFO synchronizer's second stage (+0.058 ns fast).

The project's checks on d3 (make finish-checks finish-tests): clocks in
every mode and corner (core skew 0.563 ns slow, 0.322 typical, 0.172 fast;
insertion 2.467 ns; link port registers within 90, 56 and 37 ps of their
mean), clock-buffer IR 3.92 mV against 14.4, IR maps at 1.25 times (5.92 and
4.47 mV), pinout, hand-off read-back, four-state start (355 samples),
scan shift through 2,040, 2,040 and 2,041 cycles with rst_n high and low
(the 40 spare flip-flops listed in no chain), each with its bad-input test
failing as it must. The floorplan check failed twice: utilization (above)
and its chain item, which counted the spare flip-flops as missing from the
chains; the item now leaves the spares out and lists them (2eac704), and
passes on d3.

Run r9, a clean checkout of 5834e67 built from an empty folder (01:42 to
03:59 UTC, 137 minutes), gave release 1.1's, ECO 1's and d3's final DEFs
byte for byte (578b74bf..., 58e572af..., 2082163b...)::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tcm_chip_acs8: 30 passed; not applicable: lock, frozen, levels, faults

In tcm_chip_acs8: crossings 20 of 20 (no listing for port B), structure 7
of 7, equiv 6 of 6 and rtl 6 of 6 with the spares in the netlist, gatesim 24
of 24 (final/test=bist and both bist_fault runs, four start states), drc 3
of 3, lvs 24 of 24, record 16 of 16, goals 2 of 2 (die area 5,716,881 um2,
7.191 cycles per 4D symbol). Every project check passed on all three
layouts but release 2.1's floorplan check (utilization and the chain item,
as on d3), so the make ended with exit 2.

What failed or went unchecked
-----------------------------

* Utilization misses its check by 0.2 points (signoff/pending).
* The release run r9 is of commit 5834e67, before the chain item's fix, so
  its floorplan check fails on that item as well as on utilization.
* The stopped trials' figures are those of their logs; none of them was
  signed off in full.
* The spare map's steered netlists were not timed; a change made from them
  needs its own timing on the routed database.
* CI (.ci/run alone with an empty HOME in a clean clone of 054cfb6, after r9) took 864 s (14.4 minutes), exit 0..
