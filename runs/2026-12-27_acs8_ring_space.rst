The derivative's core ring on TopMetal2, release 2.1.1 (runs d4 and r11)
=========================================================================

Release 2.1's layout (sign-off level tcm_chip_acs8, run d3) breaks the kit's
rule TM2.bR at two places of its core ring, (1195.44, 347.38) and
(1195.44, 2045.36) um, as ECO 1's layout did before release 1.2.2
(runs/2026-12-27_ring_space.rst gives the rule, why sign-off's deck passes
it, and the check that stands in for it). This record covers the change in
the derivative's settings, the layout made with it (run d4, release 2.1.1),
its sign-off, and the release run r11.

The fault and the cause
-----------------------

On release 2.1's GDS the ring's two 10 um TopMetal2 lines run from
x = 346.00 to 2,044.88 um (VSS's inner line) and 333.00 to 2,057.88 um
(VDD's outer line), 3.00 um apart::

    south  VDD y 335.88 to 345.88 um   VSS y 348.88 to 358.88 um
    north  VSS y 2,033.86 to 2,043.86  VDD y 2,046.86 to 2,056.86 um

``make check-wide-space`` fails on it with the two pairs above, each with a
wide edge of 1,706.9 um (runs e1 and r10). acs8/settings.tcl set
ring_spacing 3.0, which flow/pdn.tcl hands to add_pdn_ring as the spacing of
both ring layers. Release 1.2.2's mend (flow/ring_space.tcl) runs in ECO 1's
stage only, so the derivative's flow kept drawing 3 um.

The change
----------

The derivative is laid out by its own flow from the floorplan, so the ring
is mended where it is drawn rather than moved on the routed database.
add_pdn_ring takes a spacing for each of its layers, and acs8/settings.tcl
(commit f31f48f) now sets ring_spacing {3.0 5.0}: 3.0 um on TopMetal1 (the
west and east sides, where no such rule applies) and 5.0 um on TopMetal2.
flow/pdn.tcl and release 1.1's flow/settings.tcl are unchanged, so release
1.1's and ECO 1's layouts stay as they are.

A trial of the power grid stage alone, on release 2.1's floorplan database
with the new settings, gave the grid that d4 then built:

* the outer (VDD) TopMetal2 lines at y = 333.88 to 343.88 um (south) and
  2,048.86 to 2,058.86 um (north), 2.0 um further out, 5.00 um from VSS's
  lines, which stay where they were;
* the ring's VDD TopMetal1 sides (west and east) and the VDD TopMetal1
  straps 2.0 um longer at the ends that meet the moved lines, with the
  TopMetal1-TopMetal2 vias at the new crossings; VSS's lines and the
  TopMetal1 sides' 3.0 um spacing unchanged;
* the grid's connectivity check: all shapes on VDD and on VSS connected
  (PSM-0040), as in the stage of d4.

Run d4
------

Run d4 is build/acs8 of the working checkout at 8 threads with the settings
of f31f48f, laid out once from the floorplan to the GDS and hand-off views
(``make acs8-gds``, 12 minutes, then ``make acs8-handoff-copy
LAYOUT_RUN=d4``). Synthesis was not run again: its inputs did not change.

* The placed database (4_place), the scan chains (5_stitch) and the clock
  trees (6_cts) came out with the same components and nets as d3's
  (compared section by section in the DEFs); the placed picture
  runs/acs8_placed.png is unchanged.
* From the global route on the layout differs: after the global route's
  repair, 88 of 52,019 cells are placed or sized otherwise than in d3, all
  of them tile 1's ACS logic and repair cells in its band, with 94 adjusted
  overflow tracks against 90 after the repair (98 before it in both) and no
  overflowing edge in either. The cause was not traced further; the grid's
  shapes are the only input that changed.
* Before the ECO round (detailed route, slow): setup -0.140 ns (d3 -0.174),
  TNS -2.671 ns (-3.530), on u_core.u_tile1.u_acs.copy_phase_b[1] to
  low[55], the first ACS cycle; hold +0.017 ns fast (d3 +0.023); core skew
  0.597 ns (0.595).
* The ECO round: 281 cells changed, 590 nets rerouted, 24 clock cells sized
  (d3: 224, 458, 20); afterwards setup +0.020 ns and hold +0.074 ns in the
  flow's own timing, core skew 0.553 ns (d3 0.563), no router violation.
* Final DEF sha256
  af5b88094ed32339be7cf976ea5dafe5598ab94bb7c9d5f9abfd2dec35bba5c5; GDS
  sha256 0fe041becf77a41db257d28fb1d893b8d29552f39154dbd3611381c9d8dfbed1.
* handoff/acs8: the Liberty views of d4 differ from d3's by the new timing;
  the LEF and the spare list (handoff/acs8/spares.rst) came out unchanged,
  and the pinout table changed in its run name alone.

The wide TopMetal2 space check on d4's GDS::

    wide TopMetal2 lines: 156 parts wider than 5.0 um in tcm_chip; pairs under 5.0 um apart over a run of more than 50.0 um: 0
    PASS wide TopMetal2 space

Sign-off of d4
--------------

``signoff run signoff/tcm_chip_acs8.toml -D build=build/acs8 --record
--only bench,size,placement,slack,exceptions,power,routing,constrained,ir,record``
(8 minutes) renewed the derivative's rows of runs/signoff.csv (9 passed,
commit 12710aa). A first try of the release run with ``--record`` was
refused by sign-off, which records only in a run of its own; it was stopped.
``make acs8-signoff THREADS=8 LAYOUT_RUN=d4 SIGNOFF_ARGS=--release`` then
gave (39 minutes)::

    SIGNOFF PASS tcm_chip_acs8: 31 passed; not applicable: frozen, levels, faults

lock 3 of 3, rebuilt 5 of 5, goals 2 of 2, record 16 of 16, DRC 3 of 3 (0
markers; the 873 Pad.fR markers inside the pad cells noted and not counted,
the extra rules not run above 10,000 cells), LVS 24 of 24, slack 69 of 69,
clocks 21 of 21, crossings 20 of 20, gatesim 24 of 24, mutants 28 of 30
(93%) and 18 of 20 (90%), coverage 99.7% of lines and 99.4% of branches.

Sign-off figures, slow / typical / fast corner:

==========  ===================  ===================  ===================
mode        setup (ns)           hold (ns)            worst setup path
==========  ===================  ===================  ===================
func, bist  +0.042 / +1.104 /    +0.218 / +0.143 /    u_tile0.u_acs.copy_first[1] to low[56] (slow)
            +1.683               +0.058
shift       +3.205 / +3.124 /    +0.218 / +0.143 /    scan_in[0] to the port B clock enable
            +3.060               +0.058
==========  ===================  ===================  ===================

The worst hold path at the fast corner is an input FIFO synchronizer's
second stage (g_sync[5], +0.058 ns). Power at the virus workload 52.15 mW
(clock 12.24, sequential 20.14, combinational 8.15, SRAMs 1.23, pads 10.40);
IR drop at it 3.93 mV on VDD (rebuffer15781) and 3.06 mV on VSS.

The project's checks in the same make (exit 2 on the utilization alone):

* clocks: core clock insertion 2.459 ns and skew 0.553 ns slow in every mode,
  0.322 ns typical (0.328 ns in shift), 0.175 ns fast; link port registers
  within 87 ps of their mean (slow), 36 ps (fast);
* clock-buffer IR: worst 3.92 mV against 14.4 mV;
* IR maps at 1.25 times the virus power: VDD 5.94 mV (0.495%) and VSS
  4.48 mV (0.373%), both at the core clock trunk to tile 1
  (clkbuf_5_0_0__014_ and clkbuf_6_0__f__014_); runs/acs8_ir_maps.rst;
* hand-off read-back, pinout, four-state start (355 samples), floorplan
  (chains 2,041 x 3 with the 40 spare flip-flops in none), scan shift with
  rst_n high and low, spare list, wide TopMetal2 space: pass, each with its
  bad-input test;
* utilization: FAIL, 53.7% (828,711 um2 of cells in 1,543,992 um2; 53.1%
  without the spares) against 52% and 1.5 points, as d3 (828,564 um2); the
  row acs8:utilization of signoff/pending now cites d4.

Run r11
-------

Run r11 is a clean checkout of commit 12710aa built from an empty folder at
8 threads with one ``make signoff SIGNOFF_ARGS=--release`` (133 minutes,
07:31 to 09:44 UTC): release 1.1's flow, ECO 1 on its layout and the
derivative's flow, each followed by sign-off at the release bars and the
project's checks on its layout. The three final DEFs::

    578b74bf88b14781e84953e1c257d43e30cdf7165567e46834c3447cbcfa5e44  build/flow/final.def  (release 1.1, as released)
    baed15cfbca03077f6d00bedbfa23d6513c8897a717aeb77d39948cfde49f24f  build/eco1/final.def  (release 1.2.2, as released)
    af5b88094ed32339be7cf976ea5dafe5598ab94bb7c9d5f9abfd2dec35bba5c5  build/acs8/final.def  (release 2.1.1, as run d4)

The verdicts::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS tcm_chip_acs8: 30 passed; not applicable: lock, frozen, levels, faults

The lock is not applicable beside a clean checkout. The make ended with
exit 2 on two project checks, each a listed miss: the wide TopMetal2 space
on release 1.1's layout (the two pairs at (1170.00, 347.38) and
(1170.00, 1992.44) um, known issue tcm_chip:drc:rule/TM2.bR) and the
derivative's utilization (53.7%, acs8:utilization in signoff/pending). The
wide TopMetal2 space check passed on release 1.2.2's and release 2.1.1's
layouts (no pair), every other project check passed on all three layouts,
and every bad-input test passed, the three runs of ``make
check-wide-space-test`` among them.
