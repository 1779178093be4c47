Release 2.0, the ACS width 8 derivative: first complete pass
=============================================================

Run d1 is the derivative's first complete pass: release 1.1's flow on the
derivative's RTL (release 1.1's rtl/, eco/eco1/rtl.patch, acs8/width.patch)
and settings (acs8/settings.tcl, the plan's estimated 1,667 um core), from
synthesis through global placement, scan stitching, clock trees, routing,
the flow's ECO round, GDS and hand-off views, then one ``signoff run`` of
tcm_chip_acs8 in every mode and the project's own checks on the layout.

* Layout: build/acs8 of the working checkout, first at commit 43d054d with
  6 threads (10:09 to 10:21 UTC), then again from synthesis at commit f61666a
  with 8 threads (11:22 UTC, ``make acs8-signoff``), where every stage's
  stamp changed with the thread count. Both gave the same final DEF, sha256
  65524bec550ddaab88836b235850fbdd69a036241a57afa4128ad290c58d2b6a.
* Sign-off: ``signoff run signoff/tcm_chip_acs8.toml -D build=build/acs8``
  without ``--release`` (so the kit's extra DRC rules ran, 72 minutes of
  the 75), from 11:40 to 12:55 UTC, beside run r7's release flow.
* The project's checks: ``finish-checks finish-tests`` on build/acs8 at
  12:45 UTC, commit c21056b (the same layout).
* Record: ``signoff run --record --only bench,size,placement,slack,
  exceptions,power,routing,constrained`` on the same build, committed in
  runs/signoff.csv (449bbfc).

Releases 1.1 and 1.2.1 after the flow change
--------------------------------------------

The flow's settings file became a make variable and each tile's ACS band
height a setting (design review D1, commit 63dba33) before any derivative
layout. Run r6 built a clean checkout of 63dba33 from an empty folder with
one ``make signoff SIGNOFF_ARGS=--release`` at 8 threads (09:40 to 11:20 UTC,
beside the derivative's runs): both final DEFs came out byte for byte as in
run r5, release 1.1's sha256 578b74bf88b14781e84953e1c257d43e30cdf7165567e46834c3447cbcfa5e44
and ECO 1's 58e572af262c973fb72b64f5ab03921f1eaab4ee7a62d33a8fc2229cfeb05669,
and both ended SIGNOFF PASS at the release bars (tcm_chip 30 passed,
tcm_chip_eco1 31 passed), with every project check passed on both layouts.

Run r7 built a clean checkout of c21056b (the derivative's RTL frozen, all
three layouts in ``make signoff``) from an empty folder with one ``make
signoff SIGNOFF_ARGS=--release`` at 8 threads, 12:27 to 14:43 UTC (136
minutes; its release flow ran beside run d1's sign-off, and a CI lane of the
derivative ran beside its ECO sign-off): release 1.1's and ECO 1's final DEFs
again byte for byte (578b74bf... and 58e572af...), both SIGNOFF PASS at the
release bars (30 and 31 passed), and the derivative's final DEF byte for byte
run d1's (65524bec...). Its tcm_chip_acs8 run at the release bars gave
``SIGNOFF FAIL tcm_chip_acs8 (not signed off): 28 passed; failed: record;
not applicable: lock, frozen, rebuilt, levels, faults`` (the checkout
predates the derivative's row in runs/signoff.csv, and the lock is not
applicable beside a clean checkout), and every project check passed on its
layout with its bad-input test. The make ended with exit 2 for that one
sign-off failure. With the row committed, ``signoff run --only bench,size,
placement,slack,exceptions,power,routing,constrained,record`` on run r7's
derivative build (working checkout at 10b22fa, 14:59 UTC) passed all nine,
the record check 15 of 15 items.

Cells
-----

==========================================  ==========  ==========
synthesis                                   cells       registers
==========================================  ==========  ==========
first synthesis of the complete RTL,        38,327      5,947
width 8 (record 2026-12-23)
derivative, first synthesis (43d054d)       38,552      6,095
ECO 1's resynthesis, width 4 (run r5)       31,967      5,831
==========================================  ==========  ==========

The counts are the synthesis tool's, with the 64 pads and 13 macros.
Sign-off's size check counts 38,513 cells (37,074 logic cells) in the same
netlist, against the ceiling of 60,000. Placement holds 46,184 instances with
the scan flip-flops (6,095 of them), and the routed layout 49,598 placed cells
without fill (sign-off's placed_cells).

Bands at global placement
-------------------------

``make acs8-place`` (commit 43d054d), check-floorplan's densities: cells
inside each fence over the fence's area beside its macros.

===============  ============  ====================  =======================
fence            height (um)   density               release 1.1's first
                                                     complete route
===============  ============  ====================  =======================
u_tile0_acs      262.0         60.0% (240,430 um2)   66%
u_tile1_acs      298.0         68.6% (247,292 um2)   70%
u_tile0_symbol   80.0          56.5% (61,114 um2)    55%
u_tile1_symbol   80.0          56.2% (60,851 um2)    55%
===============  ============  ====================  =======================

The core rows are 1,666.56 x 1,663.20 um and the channel 210.5 um high. The
utilization at placement is 49.3% (754,662 um2 in 1,530,491 um2).

The picture of the placed layout is runs/acs8_placed.png, the routed one
runs/acs8_routed.png (``make acs8-image``, copied by ``make acs8-record``).

Congestion
----------

Global routing (7_groute.figures) ended with no overflowing edge after the
layer adjustments and 13 tracks over capacity in the first pass as well as
the last (16 in the first round). build/acs8/7_groute.congestion.rpt lists
13 gcells, each one track over: 9 in tile 1's ACS band between x 554 and 706
um and y 1,735 and 1,786 um (die coordinates), the middle of the band west
of its centre; 3 in tile 0's ACS band near x 750 to 936 um, y 518 to 605 um;
and 1 at x 1,642 um, y 1,598 um, beside the keep-out's south-west corner.
Their nets are mostly the ACS arrays' metric registers, their clock branches
and repair buffers. Detailed routing ended with 0 violations and 0 antenna
nets.

Timing by stage
---------------

The flow's own reports (flow/stage_report.tcl: one session for each mode and
corner, slow with maximum RC, fast with minimum RC, 5% derates and 3%
uncertainty; before the tree the clocks are ideal), worst setup / worst hold
in ns:

==========  ===============  ===============  ===============  ===============
stage       func slow        func fast        shift slow       shift fast
==========  ===============  ===============  ===============  ===============
placement   +0.204 / -0.614  (not reported)   +2.571 / -0.614  (not reported)
clock tree  +0.027 / +0.092  +1.702 / +0.080  +2.870 / +0.092  +2.746 / +0.080
global      -0.016 / +0.099  +1.629 / +0.076  +2.909 / +0.099  +2.786 / +0.076
route
detailed    -0.082 / +0.080  +1.605 / +0.034  +3.076 / +0.080  +2.947 / +0.035
route
ECO round   +0.007 / +0.174  +1.620 / +0.070  +3.072 / +0.174  +2.945 / +0.070
==========  ===============  ===============  ===============  ===============

bist reads as func at every stage. Hold at placement is before any hold
repair and with ideal clocks; the tree's stage repairs it.

Sign-off's timing of the final layout (slow: 1.08 V, 125 C, maximum RC; fast:
1.32 V, -40 C, minimum RC), worst setup / worst hold in ns:

=====  ===============  ===============  ===============
mode   slow             typical          fast
=====  ===============  ===============  ===============
func   +0.041 / +0.211  +1.052 / +0.147  +1.649 / +0.074
bist   +0.041 / +0.211  +1.052 / +0.147  +1.649 / +0.074
shift  +3.070 / +0.211  +2.998 / +0.147  +2.952 / +0.074
=====  ===============  ===============  ===============

Worst paths and their cause
---------------------------

* Placement, core_clk, +0.204 ns: u_core.u_tile0.u_ctrl.group[0] into
  u_acs.low[10], the first ACS cycle. The group register in the symbol band
  drives the row or column select of all eight lanes, through about 1.4 ns of
  buffers and inverters, then the subset-metric select, the 10-bit add and
  two compare levels. It met, so the duplication of the select's control
  registers (design review D2) was not made.
* Detailed route, before the ECO round, -0.082 ns: the enables of tile 1's
  decision-bank clock gates (u_decbank1 and u_decbank0 u_macro_gate) from
  the traceback's state, whose nets cross the upper strip; the round mended
  them in four rounds (-0.082, -0.036, -0.036, +0.007) with 2,053 cells new
  or changed and 27 clock cells of late registers sized up.
* Sign-off, slow corner, func and bist: +0.041 ns from the spi_mosi pad into
  u_core.u_spi.shift[0], the SPI input budget (the host's 20 ns share), as
  in release 1.1. The worst core_clk path is again the first ACS cycle,
  +0.228 ns, from u_core.u_tile1.u_ctrl.group[2] into u_tile1.u_acs.low[15].
* Sign-off, fast corner: hold +0.074 ns in every mode.

Clocks, power and IR drop
-------------------------

* core_clk (make check-clocks, every mode and corner): insertion 2.460 ns and
  skew 0.530 ns slow, 1.525 and 0.317 ns typical, 0.987 and 0.191 ns fast;
  the link port registers within 75 ps of their mean slow, 25 ps fast; SRAM
  clock lead 0.435 to 0.877 ns slow in func. The ECO round took the register
  skew from 0.622 to 0.530 ns at the slow corner.
* Power of the virus run (sign-off, typical corner): 50.13 mW, of which 10.98
  mW clock, 19.70 mW sequential, 7.94 mW combinational, 1.12 mW SRAMs and
  10.39 mW pads; release 1.2.1 gives 42.27 mW.
* IR drop (sign-off, at the virus power): 3.98 mV (0.33%) on VDD. At 1.25
  times the virus power (make ir-maps, 49.7 mW of core cells and SRAMs):
  5.35 mV (0.45%) on VDD and 4.29 mV (0.36%) on VSS, against 24 mV, both at
  clkbuf_7_2__f__014_ in tile 1's ACS band (die 1,258, 1,704 um); the clock
  cells' worst is the same 5.35 mV against 14.4 mV (check-clock-ir 3.95 mV
  from sign-off's own files). That is below half the limit (12 mV), so the
  TopMetal1 pitch over the ACS bands stays single. Maps:
  runs/acs8_ir_maps.rst.

Throughput
----------

The virus run prints ``FIGURE cycles_per_symbol 7.191``: 7.191 core cycles
per 4D symbol at width 8, against the goal of 7.5 (4.1% margin), equal to the
tile's unit-bench estimate (2,532 / 352 = 7.19). At 137.5 MHz that is 19.1 M
4D symbols or 76.5 M channel symbols a second.

Sign-off verdict
----------------

``SIGNOFF FAIL tcm_chip_acs8 (not signed off): 29 passed; failed: record;
not applicable: frozen, rebuilt, levels, faults``. The one failure was the
record check, since runs/signoff.csv had no row for the derivative; the
record run above wrote it. Everything else passed: lock, design, bench (12
runs), coverage (99.7% of lines, 99.4% of branches), mutants (27 of 30, 18
of 20 in control logic), gatesim 24 of 24, equivalence and rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc (0
markers, with the kit's extra rules), lvs (24 of 24 items), corners,
parasitics, slack (69 of 69 items), clocks, electrical, sdc, constrained,
exceptions, goals (7.191 against 7.5). The mutant survivors are those of
release 1.2.1: link_tx's endless flag stuck at 0, the branch metrics' reset,
one ACS row's reset bypass at test_mode, the load-accept term of the tile
control's loading flag and a symbol buffer's read strobe.

The project's checks on the layout all passed, each with its bad-input test
failing as it must: clocks, clock-buffer IR drop, IR maps, hand-off views
read back (worst setup +0.007 ns and hold +0.070 ns in the flow's timer),
pinout, four-state start, floorplan and scan (three chains of 2,032, 2,032
and 2,031 flip-flops; shift passes with rst_n high and low). The utilization
check reports 52.7% (806,474 um2 in 1,530,491 um2) as open, since the
outline is not yet fixed at 52%.

What failed or went unchecked
-----------------------------

* The record check (above), before its row was committed.
* Utilization stands open at 52.7% on the estimated core; the outline at
  52% (core 1,671.0 um, die 2,391.0 um, 5,716,881 um2) is derived in the
  specification (Release 2.0, RTL freeze and outline) and is not yet laid
  out.
* No die-area goal is in the derivative's limits yet, so sign-off's goals
  check held the throughput goal alone.
* The first ACS cycle has 0.228 ns at sign-off; the select's duplication
  (D2) is planned but not made, so no netlist shows two drivers per
  predecessor bit.
* The read-before-write assertions act on the RTL only; the planted fault
  runs on the project's simulator, not in sign-off.
* The SPI input path keeps 0.041 ns at the slow corner, as in release 1.1.
