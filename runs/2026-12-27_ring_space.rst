The core ring's TopMetal2 gap, release 1.2.2 (runs e1 and r10)
===============================================================

ECO 1's layout (release 1.2.1, sign-off level tcm_chip_eco1) broke the kit's
rule TM2.bR at two places, (1170.00, 347.38) and (1170.00, 1992.44) um,
although sign-off passed it. This record covers the cause, the change that
makes release 1.2.2, the check that now stands in for the rule, the same
gap on release 1.1's and the derivative's layouts, and the release run r10.

The rule and the cause
----------------------

The SG13G2 layout rules (section TopMetal2) ask for 5.0 um of space beside
a TopMetal2 line wider than 5.0 um where the parallel run is more than
50 um (TM2.bR). The core ring of flow/pdn.tcl is two 10 um lines a layer,
3 um apart: on TopMetal1 it forms the west and east sides, on TopMetal2 the
south and north sides. On release 1.1's outline the TopMetal2 lines run from
x = 333 to 2,007 um; VDD's outer line lies at y = 335.88 to 345.88 um and
VSS's inner line at 348.88 to 358.88 um on the south side, and at 1,993.94 to
2,003.94 and 1,980.94 to 1,990.94 um on the north side. The two places
reported are the middles of those two 3.00 um gaps.

Sign-off's DRC runs the kit's deck. Its check of TM2.bR takes the parts of
TopMetal2 that survive a shrink and a grow by 2.5 um and measures the
separation between all of TopMetal2 and those parts. Run on a two-line test
layout (two 10 um lines, 1,674 um long, 3 um apart, and two more 5 um
apart), in the kit's deep and flat modes, the deck reported nothing; the
same check in KLayout's Python reported the pair of a 3 um line beside a
10 um one but not the pair of two 10 um lines. The kit's deck, run on its
own (TopMetal2 table, recommended rules on) on ECO 1's and release 1.1's
GDS, also reported nothing.

The check that stands in
------------------------

scripts/check_wide_space.py (``make check-wide-space`` on each final GDS,
in the project's checks after sign-off) takes every pair of TopMetal2 edges
less than 5.0 um apart over a parallel run of more than 50 um, and fails
where one edge lies on a part wider than 5.0 um over more than that run. On
the test layouts it reported the 3 um pair of wide lines and not the 5 um
one; two 10 um lines 3 um apart over 40 um, and two 5.0 um lines 3 um
apart, passed. ``make check-wide-space-test`` adds two 10 um lines 3 um
apart, 100 um long, below the die of the final GDS and requires the check
to fail and to list that pair; it did on all three layouts in run r10.

Results of the check on the layouts of this session (run e1, below)::

    release 1.1  (build/flow,  final DEF 578b74bf...)  FAIL, 2 pairs:
      at (1170.00, 347.38) um: 3.00 um apart, wide edge 1656.0 um long
      at (1170.00, 1992.44) um: 3.00 um apart, wide edge 1656.0 um long
    release 2.1  (build/acs8,  final DEF 2082163b...)  FAIL, 2 pairs:
      at (1195.44, 347.38) um: 3.00 um apart, wide edge 1706.9 um long
      at (1195.44, 2045.36) um: 3.00 um apart, wide edge 1706.9 um long
    release 1.2.2 (build/eco1, final DEF baed15cf...)  PASS, 0 pairs

The change
----------

ECO 1 already changes the metal of release 1.1's routed layout, so the gap
is mended in ECO 1's stage, after the patch and its repair. flow/ring_space.tcl
moves the outer TopMetal2 line of each side 2.0 um away from the core, with
the TopMetal2-TopMetal1 vias on it, and lengthens by 2.0 um the TopMetal1
lines that end on it: south side 23 vias and 23 lines (the ring's west and
east sides and 21 VDD straps), north side 19 and 19 (17 straps). It stops
with an error where a side does not hold exactly two TopMetal2 ring lines or
where the vias on the outer line and the TopMetal1 lines ending there differ
in number. The ECO stage then runs the grid's connectivity check on VDD and
VSS; with the 23 south vias deleted in a trial it failed on the cut-off
line (PSM-0069), and on the change it passes for both nets. The release's
flow, flow/pdn.tcl and the derivative's layout are not changed.

The new ECO 1 final DEF (sha256
baed15cfbca03077f6d00bedbfa23d6513c8897a717aeb77d39948cfde49f24f) is
byte for byte the DEF of a trial run of the step on ECO 1's former database
(sha256 58e572af...), and the two differ only in VDD's special wiring
(136 lines of the DEF).

Run e1
------

Run e1 is the working checkout's build at 8 threads: release 1.1's flow and
the derivative's at commit 533bd7e, whose final DEFs came out byte for byte
as released (578b74bf... and 2082163b...), then ECO 1 at commit 948a3a4 on
release 1.1's layout, and ``make eco1-signoff SIGNOFF_ARGS=--release``
(38 minutes)::

    SIGNOFF PASS tcm_chip_eco1: 32 passed; not applicable: levels, faults

Every project check passed on the layout, each with its bad-input test
(make exit 0): clocks in every mode and corner, clock-buffer IR drop, IR
maps, hand-off read-back, pinout, four-state start, utilization and
floorplan, scan shift through the ECO's chain list, wide TopMetal2 space.
The lock passes in the working checkout. DRC 3 of 3 (the 873 Pad.fR
markers in the pad cells noted and not counted, the extra rules not run),
LVS 25 of 25, frozen 6 of 6, goals 4 of 4 (53 cells added against 120,
135 nets rerouted against 250: release 1.2.1 had 134, and VDD's wiring is
the one more), rebuilt 4 of 4 (handoff/eco1 unchanged), record 16 of 16.

Figures, all as release 1.2.1's in run r5: setup +0.103 ns slow (func and
bist), +3.182 ns (shift), +1.665 ns fast; hold +0.078 ns fast, +0.250 ns
slow; core clock insertion 2.497 ns, skew 0.500 ns slow (func and bist),
0.501 ns (shift); 42.27 mW at the virus workload; IR drop at the virus power
3.53 mV, at 1.25 times 4.95 mV on VDD (rebuffer8096, clock cells
clkbuf_leaf_12__014_) and 3.64 mV on VSS, so runs/eco1_ir_maps.rst stands;
13.05 core cycles per 4D symbol; chains 1,943, 1,943 and 1,945 flip-flops.

Run r10
-------

Run r10 is a clean checkout of commit 948a3a4 built from an empty folder at
8 threads with one ``make signoff SIGNOFF_ARGS=--release`` (131 minutes,
02:38 to 04:50 UTC): release 1.1's flow, ECO 1 on its layout and the
derivative's flow, each followed by sign-off at the release bars and the
project's checks on its layout. All three final DEFs came out byte for byte
as in run e1::

    578b74bf88b14781e84953e1c257d43e30cdf7165567e46834c3447cbcfa5e44  build/flow/final.def
    baed15cfbca03077f6d00bedbfa23d6513c8897a717aeb77d39948cfde49f24f  build/eco1/final.def
    2082163b59005150c985d52defcbd140e27847547088344bc49f1a0aa93a573e  build/acs8/final.def

The verdicts::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tcm_chip_acs8: 30 passed; not applicable: lock, frozen, levels, faults

The lock is not applicable beside a clean checkout. The make ended with
exit 2 on three project checks, each a listed miss: the wide TopMetal2 space
on release 1.1's layout (the two pairs above, known issue
tcm_chip:drc:rule/TM2.bR), and on the derivative's layout the utilization
(53.7%, acs8:utilization in signoff/pending) and the wide TopMetal2 space
(the two pairs above, known issue tcm_chip_acs8:drc:rule/TM2.bR). Every
other project check passed on all three layouts, and every bad-input test
passed, the three runs of ``make check-wide-space-test`` among them.
