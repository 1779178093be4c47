Stratford-TCMD release notes
============================

Known issues
------------

Faults in layouts that sign-off passes, each by the name of the check that
it breaks. Each stands until its layout is built again with the fix.

* tcm_chip:drc:rule/TM2.bR (release 1.1). The core ring's two TopMetal2
  lines on the south and north sides, each 10 um wide, are 3.00 um apart
  along the whole side, where the kit's layout rules (section TopMetal2)
  ask for 5.0 um beside a line wider than 5.0 um over a run of more than
  50 um. ``make check-wide-space`` fails on the layout with two pairs, at
  (1170.00, 347.38) and (1170.00, 1992.44) um, each with a wide edge of
  1,656 um (runs e1 and r10, whose final DEFs are release 1.1's byte for
  byte). Release 1.2.2 mends it on ECO 1's layout; release 1.1's
  own layout is not built again.
* tcm_chip_acs8:drc:rule/TM2.bR (releases 2.0 and 2.1). The same ring gap
  on the derivative's outline: two pairs at (1195.44, 347.38) and
  (1195.44, 2045.36) um, 3.00 um apart, each with a wide edge of 1,707 um
  (release 2.1, runs e1 and r10, whose final DEFs are run d3's byte for
  byte). Release 2.0's ring is drawn by the same power grid script with the
  same ring settings on the same outline, so it has the same gap. Release
  2.1.1 mends it on the derivative's layout.

Sign-off's DRC passes both, because the kit's deck does not report two wide
TopMetal2 lines that face each other: it passes two 10 um lines 3 um apart
on a test layout. ``make check-wide-space`` checks the rule as the layout
rules state it on each final GDS.

Release 2.1.1
-------------

Release 2.1.1 is release 2.1 laid out again with the core ring's TopMetal2
sides 5.0 um apart (sign-off level tcm_chip_acs8, ``make acs8-signoff``).
Its RTL, bench, constraints, outline, bands and spare groups are release
2.1's, and nothing changes at the ports, pads, registers or throughput. The
derivative's settings (acs8/settings.tcl) give the ring a spacing for each
layer, 3.0 um on TopMetal1 and 5.0 um on TopMetal2, so the power grid stage
draws the outer (VDD) TopMetal2 line of the south and north sides 2.0 um
further from the core than in release 2.1, and the TopMetal1 lines that meet
it (the ring's west and east sides and the VDD straps) 2.0 um longer. The
grid's connectivity check passes on VDD and VSS at that stage, and ``make
check-wide-space`` finds no pair on the final GDS (156 wide TopMetal2
parts). The placement, the scan chains and the clock trees are release
2.1's; from the global route on, the timing repair placed and sized cells
differently, so the routed layout is a layout of its own (final DEF sha256
af5b88094ed32339be7cf976ea5dafe5598ab94bb7c9d5f9abfd2dec35bba5c5).
runs/2026-12-27_acs8_ring_space.rst records the layout (run d4) and the
release run (r11).

Verdict
~~~~~~~

Run d4 is the derivative's build in the working checkout at 8 threads at
commit f31f48f, laid out once from the floorplan on. With its record row
renewed (``signoff run --record`` of bench, size, placement, slack,
exceptions, power, routing, constrained, ir and record), ``make acs8-signoff
SIGNOFF_ARGS=--release`` gave::

    SIGNOFF PASS tcm_chip_acs8: 31 passed; not applicable: frozen, levels, faults

Run r11 built a clean checkout of commit 12710aa from an empty folder with
one ``make signoff SIGNOFF_ARGS=--release`` at 8 threads (133 minutes), all
three layouts, each followed by sign-off at the release bars and the
project's checks on its layout. Release 1.1's and release 1.2.2's final DEFs
came out byte for byte as released (sha256 578b74bf... and baed15cf...), and
release 2.1.1's as in run d4::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tcm_chip_acs8: 30 passed; not applicable: lock, frozen, levels, faults

The lock is not applicable beside a clean checkout; it passes at all three
levels in the working checkout. The make ended with exit 2 on two project
checks, each a listed miss: the wide TopMetal2 space on release 1.1's layout
(Known issues) and release 2.1.1's utilization.

Release 2.1.1 is not signed off, because the floorplan check's utilization
item misses on its layout (53.7% against 52% and 1.5 points, listed as
acs8:utilization in signoff/pending). Every other project check passed on
its layout, each with its bad-input test: clocks in every mode and corner,
clock-buffer IR drop, IR maps, hand-off read-back, pinout, four-state
start, floorplan, scan shift through three chains with the 40 spare
flip-flops in none, the spare list and the wide TopMetal2 space. The
committed views in handoff/acs8 equal the rebuilt ones (rebuilt 5 of 5; the
Liberty views and pinout table are run d4's, the LEF and spare list
unchanged), and the die-area and throughput goals are met.

Main figures
~~~~~~~~~~~~

===========================  ============================================
item                         run d4 (the release layout)
===========================  ============================================
die, core                    2,391.0 um square (5,716,881 um2, goal 5,717,000), core 1,671.0 um, as release 2.0
core ring                    TopMetal1 sides 3.0 um apart, TopMetal2 sides 5.0 um apart
spare cells                  40 groups, 720 cells, 8,927 um2 (handoff/acs8/spares.rst), placed as in release 2.1
utilization                  53.7% with the spares, 53.1% without (limit 53.5%, missed)
throughput                   7.191 core cycles per 4D symbol (goal 7.5)
setup slack                  +0.042 ns (slow, func and bist), +3.20 ns (slow, shift)
hold slack                   +0.058 ns (fast, every mode), +0.218 ns (slow)
core clock                   insertion 2.46 ns, skew 0.553 ns (slow, every mode)
cells                        40,300 at synthesis by sign-off's size check (6,123 registers), 51,776 placed
ECO round                    281 cells changed, 590 nets rerouted, 24 clock cells sized
power at the virus workload  52.15 mW (typical corner)
IR drop                      5.94 mV VDD, 4.48 mV VSS at 1.25 times; 3.93 mV at virus power
scan chains                  2,041, 2,041 and 2,041 flip-flops, 40 spare flip-flops in none
mutants                      28 of 30 (93%), control 18 of 20
coverage                     99.7% of lines, 99.4% of branches
DRC, LVS                     0 markers (873 pad-cell markers of a recommended rule not counted), LVS 24 of 24 items
===========================  ============================================

Open items
~~~~~~~~~~

* Utilization misses the project's check by 0.2 points (53.7% against 52%
  and 1.5 points); acs8:utilization in signoff/pending gives the figures,
  the cause and the three attempts.
* The first ACS cycle is still the worst core path: -0.140 ns after
  detailed routing, mended by the ECO round, +0.042 ns at sign-off.
* The core skew at the end of the flow is 0.553 ns at the slow corner,
  against the 0.6 ns target.
* Release 1.1's open items stand (port B clock lag in bist and shift,
  east-side simultaneous switching, the spi_mosi margin).

Release 1.2.2
-------------

Release 1.2.2 is release 1.2.1 with the core ring's TopMetal2 sides spaced
for wide lines, a change in TopMetal1, TopVia2 and TopMetal2 alone (sign-off
level tcm_chip_eco1, ``make eco1-signoff``). Its function, netlist, cells
and signal wiring are release 1.2.1's. The ring's outer TopMetal2 line on
each of the south and north sides lies 2.0 um further from the core, so that
the two lines are 5.0 um apart, with its vias to TopMetal1 (23 on the south
side, 19 on the north) and the ends of the TopMetal1 lines that meet it
there (the ring's west and east sides and the VDD straps), each 2.0 um
longer. The ECO stage makes the move after the patch (flow/ring_space.tcl)
and then checks both supply nets for shapes cut off from the grid.
runs/2026-12-27_ring_space.rst records the runs.

Verdict
~~~~~~~

Run e1 is this change's build in the working checkout at 8 threads: release
1.1's flow and the derivative's at commit 533bd7e, whose final DEFs came out
byte for byte as released (sha256 578b74bf... and 2082163b...), and ECO 1
again at commit 948a3a4 on release 1.1's layout, signed off with ``make
eco1-signoff SIGNOFF_ARGS=--release``::

    SIGNOFF PASS tcm_chip_eco1: 32 passed; not applicable: levels, faults

Run r10 built a clean checkout of commit 948a3a4 from an empty folder with
one ``make signoff SIGNOFF_ARGS=--release`` at 8 threads (131 minutes), all
three layouts. Release 1.1's and release 2.1's final DEFs came out byte for
byte as released and release 1.2.2's as in run e1, and the ECO's verdict
was the same but for the lock, which is not applicable beside a clean
checkout::

    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults

Release 1.2.2 is signed off. Every project check passed on its layout, each
with its bad-input test, the wide TopMetal2 space among them (no pair). The
frozen check passes (ports, pins, pin order, outline and placement), and the
size goals are met: 53 cells added against 120, 135 nets rerouted against
250, one more than release 1.2.1's 134: the change touches one net, VDD,
whose special wiring is all that differs in the final DEF (sha256
baed15cfbca03077f6d00bedbfa23d6513c8897a717aeb77d39948cfde49f24f). It came
out byte for byte as a trial run of flow/ring_space.tcl on ECO 1's former
database. The committed hand-off LEF and Liberty views in handoff/eco1
equal the rebuilt ones (rebuilt 4 of 4), and the record row holds (16 of
16).

Main figures
~~~~~~~~~~~~

Every figure of release 1.2.1 holds on run e1 unchanged: setup +0.103 ns
(slow, func and bist), +3.18 ns (slow, shift); hold +0.078 ns (fast); core
clock insertion 2.50 ns and skew 0.500 ns (slow, func and bist), 0.501 ns
(shift); 42.3 mW at the virus workload; IR drop 4.95 mV on VDD and 3.64 mV
on VSS at 1.25 times the virus power (the same worst instances), 3.53 mV at
it; 13.05 core cycles per 4D symbol; chains of 1,943, 1,943 and 1,945
flip-flops; DRC 0 markers (the 873 pad-cell markers of Pad.fR not counted,
the extra rules not run), LVS 25 of 25 items.

Open items
~~~~~~~~~~

* Release 1.2.1's open items stand.

Release 2.1
-----------

Release 2.1 is replaced by release 2.1.1, which has the same RTL,
constraints, outline and spare groups, and a core ring that meets TM2.bR
(see Known issues).

Release 2.1 is release 2.0 laid out again with 40 groups of spare cells, so
that a later change to the derivative's function can be made in the metal
and via layers alone (sign-off level tcm_chip_acs8, ``make acs8-signoff``).
Its RTL, bench, outline, bands and shared constraints are release 2.0's, and
nothing changes at the ports, registers or throughput. A constraints file of
the derivative's own sets each SRAM BIST enable's constant where its net
starts, so port B's BIST compare term needs no crossing listing. The
specification's section Release 2.1 derives the spare groups, and
runs/2026-12-26_release_2.1.rst records the layout (run d3) and the release
run (r9). Release 2.0 stays buildable from its release commit df62184
(``make acs8-signoff``).

Verdict
~~~~~~~

Run r9 built a clean checkout of commit 5834e67 from an empty folder with
one ``make signoff SIGNOFF_ARGS=--release`` at 8 threads (137 minutes):
release 1.1's flow, ECO 1 on its layout and the derivative's flow with the
spares, each followed by sign-off at the release bars and the project's
checks on its layout. Release 1.1's and ECO 1's final DEFs came out byte for byte (sha256
578b74bf... and 58e572af...), and the derivative's as in run d3 (sha256
2082163b59005150c985d52defcbd140e27847547088344bc49f1a0aa93a573e)::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tcm_chip_acs8: 30 passed; not applicable: lock, frozen, levels, faults

Release 2.1 is not signed off, because the floorplan check's utilization item misses on its layout after three attempts (53.7% against 52% and 1.5 points, listed as acs8:utilization in signoff/pending). Its die-area and throughput goals are met and its record row (renewed from run d3) is within 2% (16 of 16). Every project check passed on release 1.1's and ECO 1's layouts. On release 2.1's layout every other project check passed, each with its bad-input test, but the floorplan check's chain item, which counted the 40 spare flip-flops as missing from the chains; commit 2eac704 fixed it after the release commit (it passes on d3). The make therefore ended with exit 2. Memory BIST passes on the final netlist in sign-off's gate-level runs (gatesim 24 of 24). The lock is not applicable beside a clean checkout; it passes at all three levels in the working checkout.

Main figures
~~~~~~~~~~~~

===========================  ============================================
item                         run d3 (the release layout)
===========================  ============================================
die, core                    2,391.0 um square (5,716,881 um2, goal 5,717,000), core 1,671.0 um, as release 2.0
spare cells                  40 groups, 720 cells, 8,927 um2 (handoff/acs8/spares.rst)
utilization                  53.7% with the spares, 53.1% without (limit 53.5%, missed)
throughput                   7.191 core cycles per 4D symbol (goal 7.5)
setup slack                  +0.046 ns (slow, func and bist), +3.17 ns (slow, shift)
hold slack                   +0.058 ns (fast, every mode)
core clock                   insertion 2.47 ns, skew 0.563 ns (slow, flow's final stage report)
cells                        40,300 at synthesis by sign-off's size check (6,123 registers), 51,764 placed
power at the virus workload  52.13 mW (typical corner)
IR drop                      5.92 mV VDD, 4.47 mV VSS at 1.25 times; 3.93 mV at virus power
scan chains                  2,041, 2,041 and 2,041 flip-flops, 40 spare flip-flops in none
crossings                    20 listed, none for port B's compare term
===========================  ============================================

Open items
~~~~~~~~~~

* Utilization misses the project's check by 0.2 points (53.7% against 52%
  and 1.5 points) after three attempts at the repair that the spares'
  tighter layout needed; acs8:utilization in signoff/pending gives the
  figures and cause.
* The first ACS cycle is still the worst core path: -0.174 ns after
  detailed routing, mended by the ECO round, +0.046 ns at sign-off.
* The core skew at the end of the flow is 0.563 ns at the slow corner,
  against 0.457 ns in release 2.0 and the 0.6 ns target.
* The clock trunk's size-8 cells cost 0.98 mW against release 2.0.
* Release 1.1's open items stand (port B clock lag in bist and shift,
  east-side simultaneous switching, the spi_mosi margin).

Release 2.0
-----------

Release 2.0 is the ACS width 8 derivative: release 1.2.1's chip and
function, INPUT_MAP included, with the ACS array at eight states a cycle,
laid out from scratch by the project's flow on an outline of its own at 52%
utilization (sign-off level tcm_chip_acs8, ``make acs8-signoff``). Its RTL
is release 1.1's rtl/ with eco/eco1/rtl.patch, acs8/width.patch and two
patches made after the freeze, each with its reason: the traceback reads all
four decision banks at each decode step (acs8/traceback_read.patch), and
the ACS array keeps a copy of the tile control's select registers per four
lanes (acs8/select_copies.patch, design review D2). The specification's
section Release 2.0 describes it; runs/2026-12-25_acs8_first_pass.rst
records the first pass (run d1) and runs/2026-12-25_release_2.0.rst the
release layout (run d2) and the release run (r8).

Verdict
~~~~~~~

Run r8 built a clean checkout of commit df62184 from an empty folder with
one ``make signoff SIGNOFF_ARGS=--release`` at 8 threads (150 minutes):
release 1.1's flow, ECO 1 on its layout and the derivative's flow, each
signed off at the release bars with the project's checks on its layout.
Release 1.1's and ECO 1's final DEFs came out byte for byte as in runs r5
to r7 (sha256 578b74bf... and 58e572af...), and the derivative's as in run
d2 (sha256 d81697e4527692305e94be5ff779be81fd9461f5f471f6ebf3ae96d4c1d01fe9)::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tcm_chip_acs8: 30 passed; not applicable: lock, frozen, levels, faults

Release 2.0 is not signed off, because its core ring breaks TM2.bR (Known
issues), which sign-off's deck does not report. Its die-area and throughput
goals are met and its record row was renewed from its layout. Every project check passed on all
three layouts in the same make, each with its bad-input test: clocks in
every mode and corner, clock-buffer IR drop, IR maps at 1.25 times the virus
power, hand-off read-back, pinout, four-state start, floorplan and
utilization, and scan shift through three balanced chains. Memory BIST
passes on the derivative's final netlist in sign-off's gate-level runs
(final/test=bist and both bist_fault runs, four start states each). The
lock is not applicable beside a clean checkout; it passes at all three
levels in the working checkout.

Main figures
~~~~~~~~~~~~

===========================  ============================================
item                         run d2 (the release run's layout)
===========================  ============================================
die, core                    2,391.0 um square (5,716,881 um2, goal 5,717,000), core 1,671.0 um
utilization                  52.8% of the core beside SRAMs, halos, keep-out
throughput                   7.191 core cycles per 4D symbol (goal 7.5)
setup slack                  +0.043 ns (slow, func and bist), +3.04 ns (slow, shift)
hold slack                   +0.076 ns (fast, every mode)
core clock                   insertion 2.47 ns, skew 0.457 ns (slow, func and bist), 0.504 ns (shift)
cells                        40,300 at synthesis by sign-off's size check (6,123 registers), 50,378 placed
power at the virus workload  51.24 mW (typical corner)
IR drop                      5.63 mV VDD, 4.40 mV VSS at 1.25 times; 3.74 mV at virus power
scan chains                  2,041, 2,041 and 2,041 flip-flops
mutants                      28 of 30 (93%), control 18 of 20
coverage                     99.7% of lines, 99.4% of branches
link port registers          within 80 ps of their mean (slow), 34 ps (fast)
core clock (typical, fast)   skew 0.239 ns, 0.129 ns
DRC, LVS                     0 markers (873 pad-cell markers of a recommended rule not counted), LVS 24 of 24 items
bench                        17 of 17 runs of release 1.2.1's bench; gate level 24 of 24
equivalence                  final netlist equal to the synthesised one and to the patched RTL
===========================  ============================================

Open items
~~~~~~~~~~

* The first ACS cycle is the worst core path: -0.036 ns after detailed
  routing before the flow's ECO round, which mends it, and +0.056 ns at
  sign-off.
* Port B's BIST compare term is listed as a func crossing with its reason,
  since a placement buffer keeps func's constant on B_BIST_EN from reaching
  it; the buffer stays.
* The traceback's all-bank read and the select copies cost 1.1 mW at the
  virus workload against the first pass (51.24 against 50.13 mW).
* The faults planted for the derivative (``make acs8-faults``) run on the
  project's simulator only, outside sign-off.
* Release 1.1's open items stand (port B clock lag in bist and shift,
  east-side simultaneous switching, the spi_mosi margin of 0.043 ns).

Release 1.2.1
-------------

Release 1.2.1 is replaced by release 1.2.2, which has the same function,
netlist and signal wiring, and mends the core ring's TopMetal2 gap that
breaks the kit's rule TM2.bR on release 1.2.1's layout (see Known issues,
where release 1.1 lists the same gap).

Release 1.2.1 has the function of release 1.2, the input symbol map with
register 0x0F INPUT_MAP, and a smaller ECO on release 1.1's routed layout.
The RTL and bench patches in eco/eco1 are those of release 1.2. The ECO now
rewires one gate input of the release's logic for each changed register in
place of its whole next-state logic, and the logic behind each rewired input
is synthesised again against the routed database's timing. In the splitter
that leaves the map alone in front of the step word's old select, five gate
levels behind the late FIFO data, where release 1.2 had eleven. The
specification (section ECO 1) describes the method, and
runs/2026-12-25_release_1.2.1.rst records the attempts.

Verdict
~~~~~~~

Run r5 built a clean checkout of commit fe29721 from an empty folder with one
``make signoff SIGNOFF_ARGS=--release``: release 1.1's flow, whose final DEF
came out byte for byte as in runs r2 and r3 (sha256 578b74bf...), the ECO on
that layout, and sign-off with the project's checks on both layouts::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults

Sign-off passed release 1.2.1 at the release bars, which do not show the ring gap. Its size goals are met: 53 cells added against
120 and 134 nets rerouted against 250, with 4 cells removed, 8 sized in
place and none moved. Every project check passed on the ECO's layout in
the same make. The ECO's figures in runs/signoff.csv were recorded with
``signoff run --record`` on that build. The faults planted in the map and in
INPUT_MAP (no saturation, negation before the swap, the two bits exchanged,
the first symbol after the soft reset unmapped, INPUT_MAP writable outside
soft reset, cleared by the soft reset or BIST, kept through rst_n) are each
caught by their bench run (``make eco1-faults``,
runs/2026-12-25_eco1_faults.rst).

Main figures
~~~~~~~~~~~~

===========================  ============================================
item                         run r5
===========================  ============================================
setup slack                  +0.103 ns (slow, func and bist), +3.18 ns (slow, shift)
hold slack                   +0.078 ns (fast, every mode)
through the new logic        +0.229 ns setup (slow) into the step word
core clock                   insertion 2.50 ns, skew 0.500 ns (slow, func and bist), 0.501 ns (shift)
die, outline, pins           those of release 1.1 (frozen)
ECO size                     53 cells added, 4 removed, 8 sized in place, none moved, 134 nets rerouted
utilization                  52.4% of the core beside SRAMs, halos, keep-out
power at the virus workload  42.3 mW (typical corner)
IR drop                      4.95 mV VDD, 3.64 mV VSS at 1.25 times; 3.53 mV at virus power
throughput                   13.05 core cycles per 4D symbol
mutants                      27 of 30 (90%), control 18 of 20, patched RTL
coverage                     99.7% of lines, 99.4% of branches
scan chains                  1,943, 1,943 and 1,945 flip-flops
===========================  ============================================

Open items
~~~~~~~~~~

* Sign-off's mutant draw on the patched RTL still places no mutant in the
  map or INPUT_MAP; the planted faults above stand in for it, on the
  project's simulator and outside sign-off.
* The bench's runs on the patched copy took 45 s in all in one record run
  beside other work, over sign-off's 40 s note; in run r5 sign-off gave no
  such note.
* Release 1.1's open items stand, since the ECO changes none of them.


Release 1.2
-----------

Release 1.2 is replaced by release 1.2.1, which has the same function and
meets the ECO's size goals. Release 1.2 adds the input symbol map: register 0x0F INPUT_MAP undoes a
demodulator's exchanged I and Q (SWAP_IQ) or inverted spectrum (NEGATE_Q)
before decoding. With INPUT_MAP = 0 the chip behaves as release 1.1. The
change is an ECO on release 1.1's routed layout, not a new implementation:
the RTL and bench changes are patches in eco/eco1 that the build applies to
a copy, the release's RTL, bench and flow stay as they were, and the ECO
stage (flow/eco_cones.py, flow/eco_patch.tcl) works in build/eco1 from the
release's routed database of the same make. Its sign-off configuration is
signoff/tcm_chip_eco1.toml, and its hand-off views are made by ``make
eco1-handoff``; the LEF and Liberty views are kept in handoff/eco1.

Verdict
~~~~~~~

Run r3 built a clean checkout of commit f667f09 from an empty folder:
release 1.1's flow, whose final DEF came out byte for byte as in run r2
(sha256 578b74bf...), then the ECO. The ECO's figures were recorded with
``signoff run --record``, and ``make signoff SIGNOFF_ARGS=--release`` ran
sign-off and the project's checks on both layouts::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF FAIL tcm_chip_eco1: 30 passed; failed: goals; not applicable: lock, levels, faults

Release 1.2 is therefore not signed off. The ECO's own size goals are
missed: 129 cells added against 120 and 472 nets rerouted against 250.
Everything else passed, frozen and equivalence included. The patch alone
adds 88 cells and reroutes 230 nets, inside both goals. The rest is the
repair that closes setup, because the map can only read the FIFO data
behind the release's pop logic late in the cycle; the cause and five
attempts are recorded in runs/2026-12-25_eco1.rst and stood in
signoff/pending until release 1.2.1 met both goals. The first make signoff of run r3 also failed the ECO's
record check, for a figure (timed_endpoints) that the record run had not
written, and its IR maps, which read release 1.1's instance power; both
were mended (commit 0f5ad43) and ``make eco1-signoff
SIGNOFF_ARGS=--release`` ran again on the same build.

Main figures
~~~~~~~~~~~~

===========================  ============================================
item                         run r3
===========================  ============================================
setup slack                  +0.117 ns (slow, func and bist), +3.18 ns (slow, shift)
hold slack                   +0.078 ns (fast, every mode)
through the new logic        +0.336 ns setup (slow) into the step word
core clock                   insertion 2.50 ns, skew 0.503 ns (slow, func and bist), 0.505 ns (shift)
die, outline, pins           those of release 1.1 (frozen)
ECO size                     129 cells added, 41 removed, 24 sized in place, none moved, 472 nets rerouted
utilization                  52.4% of the core beside SRAMs, halos, keep-out
power at the virus workload  42.3 mW (typical corner)
IR drop                      4.95 mV VDD, 3.64 mV VSS at 1.25 times; 3.53 mV at virus power
throughput                   13.05 core cycles per 4D symbol
mutants                      27 of 30 (90%), control 18 of 20, patched RTL
coverage                     99.7% of lines, 99.4% of branches
scan chains                  1,943, 1,943 and 1,945 flip-flops
===========================  ============================================

Open items
~~~~~~~~~~

* The ECO's size goals (above), listed in signoff/pending until release
  1.2.1.
* Sign-off's mutant draw on the patched RTL placed no mutant in the map or
  the INPUT_MAP register; its survivors are release 1.1's five. The bench's
  new checks were seen to fail on faults planted by hand in a copy of the
  RTL (no saturation, negation before the swap, the two bits exchanged, the
  first symbol after the soft reset unmapped, INPUT_MAP writable outside
  soft reset, cleared by the soft reset or BIST, kept through rst_n); for
  release 1.2.1 these are committed and run by ``make eco1-faults``.
* The bench's twelve runs take about 40 s in all, at the edge of the
  bench's time aim; sign-off notes runs over 40 s.
* Release 1.1's open items stand, since the ECO changes none of them.


Release 1.1
-----------

Release 1.1 is commit d9d2aa6, whose layout was built from a clean checkout
of commit 2c731d9 (run r2); commit d9d2aa6 adds the Liberty views of that
layout. It differs from release 1.0 (commit 60da2e0, run r1) in the ECO
stage alone, which now sizes the weak clock cells on the late registers'
paths: the core clock skew fell from 0.629 to 0.500 ns at the slow corner,
and the clock check, the one open item of 1.0, passes. The RTL and every
stage before the ECO are those of release 1.0.

Verdict
~~~~~~~

The chip was built from an empty build folder from synthesis to GDS and
hand-off views. On that build the sign-off figures were recorded with
``signoff run --record`` (bench, size, placement, slack, exceptions, power
and routing, the checks whose figures runs/signoff.csv holds), and ``make
signoff SIGNOFF_ARGS=--release`` then ran the whole sign-off and the
project's own checks on it::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults

Every project check passed in the same make, each with its bad-input test.
Release 1.1 is not signed off, because its core ring breaks TM2.bR (Known
issues), which sign-off's deck does not report; release 1.2.2 is its layout
with ECO 1's change and the ring mended.

The lock does not apply in a checkout without the limits' source folder
beside it; the limits file itself is the locked one. Sign-off's DRC ran the
kit's main decks and not its extra rules, which it leaves out above 10,000
cells, and it does not count 873 markers of a recommended rule (Pad.fR)
inside the pad cells, where the kit's bond pad meets the I/O cell's pin.

Main figures
~~~~~~~~~~~~

===========================  ============================================
item                         run r2
===========================  ============================================
setup slack                  +0.103 ns (slow, func and bist), +3.18 ns (slow, shift)
hold slack                   +0.078 ns (fast, every mode)
core clock                   insertion 2.50 ns, skew 0.500 ns (slow, every mode)
die                          2,340.2 um square, 5,476,536 um2
utilization                  52.3% of the core beside SRAMs, halos, keep-out
power at the virus workload  42.2 mW (typical corner)
IR drop at virus power       3.53 mV (0.29%) on VDD
IR drop at 1.25 times        4.95 mV VDD, 3.64 mV VSS, 4.95 mV at clock cells
throughput                   13.05 core cycles per 4D symbol
mutants                      27 of 30 (90%), control 18 of 20
coverage                     99.7% of lines, 99.4% of branches
===========================  ============================================

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes every view to build/flow/handoff from the final
database, and ``make check-handoff`` reads them back together.

===================================  ==========================================
view                                 file
===================================  ==========================================
GDS with seal ring and fill          tcm_chip.gds
netlist with physical cells          tcm_chip.v
netlist without physical cells       tcm_chip_logic.v
SPEF at slow, typical, fast          tcm_chip_slow.spef, _typ, _fast
SDC of each mode                     tcm_chip_func.sdc, _bist, _shift
LEF abstract                         tcm_chip.lef (committed in handoff/)
Liberty timing models                tcm_chip_slow.lib, _typ, _fast (committed)
pinout table                         doc/pinout.rst (committed)
IR maps at 1.25 times virus power    runs/ir_maps_vdd.png, runs/ir_maps_vss.png
===================================  ==========================================

Each Liberty model and SPEF is written in a session with only its own
corner loaded, so that the fast model holds the fast corner's delays and
not the slow ones. The read-back check passed on the final layout. The
Liberty models read at
most 0.19 ns less slack than flat timing at the ports with a budget; their
arcs carry no OCV derate, so the parent applies the 5% derates. The
committed LEF and Liberty views are held equal to the rebuilt ones by
sign-off's rebuilt check (4 of 4 in run r2).

Open items
~~~~~~~~~~

* In bist and shift the reorder macro's port B clock comes up to 0.093 ns
  after the mean of its registers, since the buffers that brought the port
  B registers in line also delay the macro's clock. Sign-off timing of the
  BIST paths passes.
* Five mutants survive the sign-off draw, three of the all draw (the endless
  stream's byte limit at 2^31 - 1, which no bench run reaches, the subset
  metrics' reset and one ACS row's reset bypass) and two of the control
  draw. Each now has a property proof behind ``make mutant-proofs`` (outside
  CI, 600 s a proof), recorded in runs/2026-12-25_mutant_proofs.rst: every
  property is proved on the frozen RTL of its unit and fails on the mutated
  copy. Mutant 7 is caught only on a model whose byte counter is left free,
  and mutant 91 only with load_last free while no word is offered, which the
  splitter never drives. Sign-off's count stays 27 of 30 and 18 of 20,
  because the proofs are not part of the sign-off run.
* The east side drives ten outputs with two IOVDD and two IOVSS pads; no
  simultaneous-switching figure has been made.
* The ECO stage's clock sizing loads the global routes' estimate after it
  sizes the cells, and the timing repair of that round works from it
  rather than from the extraction: in run r2 that round changed 1,104
  cells and the cell area rose by 0.3%. The sizing itself needs no new
  estimate, since the wires stay as they are.
