Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 3% setup uncertainty, func mode unless
noted; before the clock tree the clocks are ideal and the parasitics are
placement estimates. Area is cell area without pads and macros. A record of
each run is in the .rst file named in the last column.

.. list-table::
   :header-rows: 1

   * - date, time (UTC)
     - RTL commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - 2026-12-23 23:05
     - before 5d56c84, ACS_WIDTH 8
     - global placement
     - -3.641
     - -868.8
     - -0.725
     - not routed
     - not routed
     - 42,284 / 758,661 (51.6%)
     - 2026-12-23_first_synthesis.rst
   * - 2026-12-23 23:55
     - 5d56c84, both widths
     - synthesis
     - -0.51 (width 4), -0.53 (width 8), estimates
     -
     -
     -
     -
     - 31,825 and 38,327 cells
     - 2026-12-23_first_synthesis.rst
   * - 2026-12-24 00:14
     - e9875a3
     - placement (repair inside global placement only)
     - -0.146
     - -1.13
     - -0.725
     - not routed
     - not routed
     - 31,825 cells at synthesis
     - 2026-12-24_placement_timing.rst
   * - 2026-12-24 00:42
     - 844ff0f
     - placement, repaired and legal
     - +0.486
     - 0.0
     - -0.680
     - not routed
     - not routed
     - 660,066 um2 (44.9%)
     - 2026-12-24_placement_timing.rst
   * - 2026-12-24 01:46
     - 844ff0f
     - ECO on a trial route past the routing gate
     - -0.113
     - -0.83
     - +0.073 (fast)
     - 2 edges at global route
     - 0
     - not measured
     - 2026-12-24_trial_route.rst
   * - 2026-12-24 02:40
     - 51b882f
     - placement, repaired and legal
     - +0.535
     - 0.0
     - -0.658
     - not routed
     - not routed
     - not measured
     - 2026-12-24_trial_route.rst
   * - 2026-12-24 03:47
     - 51b882f, band fences
     - global route
     - -0.141
     - n/a
     - +0.064
     - 82 edges
     - not routed
     - not measured
     - 2026-12-24_band_fences.rst
   * - 2026-12-24 04:08
     - 51b882f, 60 um strip gap
     - ECO on the routed database (nominal extraction)
     - +0.007 (flow), -0.230 (sign-off timing)
     - n/a
     - +0.074
     - 0
     - 0
     - 715,400 um2 (sign-off)
     - 2026-12-24_band_fences.rst
   * - 2026-12-24 04:50
     - c89ae8b (flow f6d6c39), run s8
     - whole sign-off: FAIL on gatesim (bench), own clock check 0.619 ns skew in shift
     - +0.018 (sign-off)
     - 0.0
     - +0.073 (sign-off)
     - 0
     - 0 (DRC and LVS pass)
     - 715,400 um2
     - 2026-12-24_first_signoff.rst
   * - 2026-12-24 07:50
     - c89ae8b, frozen (flow 0244fc5), run s9
     - whole sign-off: SIGNOFF OPEN (mutants, goals), own checks pass
     - +0.041 (sign-off)
     - 0.0
     - +0.070 (sign-off)
     - 0
     - 0 (DRC and LVS pass)
     - 31,954 cells / 719,771 um2 (48.9%)
     - 2026-12-24_first_signoff.rst
   * - 2026-12-24 14:35
     - c89ae8b (flow fc17b9f), run A
     - global route, 52% outline, first floorplan
     - -1.505
     - -12.8 (slow, stage report)
     - +0.076
     - 29 edges, 1,476 tracks adjusted
     - not routed
     - 677,700 um2 placed (49.3%)
     - 2026-12-24_outline_52.rst
   * - 2026-12-24 14:50
     - c89ae8b (flow 26a0938), run A2
     - global route, tile gates by band, reset unfenced
     - +0.005
     - 0.0
     - +0.069
     - 0, 407 tracks adjusted
     - not routed
     - not recorded
     - 2026-12-24_outline_52.rst
   * - 2026-12-24 15:20
     - c89ae8b (flow c12228d), run s10
     - whole sign-off: SIGNOFF FAIL (crossings entries stale, rebuilt views missing, record), mutants open; own clock check 0.619 ns skew
     - +0.094 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0 (DRC and LVS pass)
     - 42,298 placed / 719,426 um2
     - 2026-12-24_outline_52.rst
   * - 2026-12-24 18:00
     - c89ae8b, frozen (commit 60da2e0, layout 99dba52), run r1
     - release: clean checkout, SIGNOFF PASS at the release bars; own clock check fails on 0.629 ns of skew
     - +0.070 (sign-off)
     - 0.0
     - +0.077 (sign-off)
     - 0, 434 tracks adjusted
     - 0 (DRC and LVS pass)
     - 41,886 placed / 716,240 um2 (52.1%)
     - 2026-12-24_outline_52.rst
   * - 2026-12-24 21:35
     - c89ae8b, frozen (commit 2c731d9, views d9d2aa6), run r2
     - release: clean checkout, ECO sizes 15 clock cells; SIGNOFF PASS at the release bars and every own check passes (core skew 0.500 ns)
     - +0.103 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 0, 434 tracks adjusted
     - 0 (DRC and LVS pass)
     - 41,888 placed / 718,541 um2 (52.3%)
     - 2026-12-24_clock_skew.rst
   * - 2026-12-25 01:45
     - c89ae8b with eco/eco1 (commit f667f09), run r3
     - release of both layouts: release 1.1 again SIGNOFF PASS (final DEF byte for byte as in r2); ECO 1 fails only its own size goals (129 cells added, 472 nets rerouted)
     - +0.117 (sign-off, ECO)
     - 0.0
     - +0.078 (sign-off, ECO)
     - not run again (incremental ECO routing)
     - 0 (DRC and LVS pass)
     - 41,976 placed / 719,509 um2 (52.4%)
     - 2026-12-25_eco1.rst
   * - 2026-12-25 05:33
     - c89ae8b with eco/eco1 (commit 5ebd5d6), run r4
     - release of both layouts: release 1.1 SIGNOFF PASS (final DEF byte for byte as before); ECO 1 with the rewired and resynthesised patch fails only rebuilt, on release 1.2's Liberty views in handoff/eco1
     - +0.103 (sign-off, ECO)
     - 0.0
     - +0.078 (sign-off, ECO)
     - not run again (incremental ECO routing)
     - 0 (DRC and LVS pass)
     - 41,937 placed / 719,108 um2 (52.4%)
     - 2026-12-25_release_1.2.1.rst
   * - 2026-12-25 06:53
     - c89ae8b with eco/eco1 (commit fe29721), run r5
     - release 1.2.1: release 1.1 and ECO 1 both SIGNOFF PASS at the release bars in one make (53 cells added, 134 nets rerouted)
     - +0.103 (sign-off, ECO)
     - 0.0
     - +0.078 (sign-off, ECO)
     - not run again (incremental ECO routing)
     - 0 (DRC and LVS pass)
     - 41,937 placed / 719,108 um2 (52.4%)
     - 2026-12-25_release_1.2.1.rst
   * - 2026-12-25 09:40
     - c89ae8b with eco/eco1 (flow commit 63dba33), run r6
     - release of both layouts after the flow's settings file and band heights became settings (design review D1): both SIGNOFF PASS, final DEFs byte for byte as in r5
     - +0.103 (sign-off, ECO)
     - 0.0
     - +0.078 (sign-off, ECO)
     - not run again (incremental ECO routing)
     - 0 (DRC and LVS pass)
     - 41,937 placed / 719,108 um2 (52.4%)
     - 2026-12-25_acs8_first_pass.rst
   * - 2026-12-25 09:46
     - derivative at ACS_WIDTH 8 (43d054d), run d1
     - global placement on the estimated 1,667 um core; first synthesis 38,552 cells (38,327 in the first synthesis of 2026-12-23)
     - +0.204
     - 0.0
     - -0.614 (before the tree)
     - not routed
     - not routed
     - 46,184 placed / 754,662 um2 (49.3%)
     - 2026-12-25_acs8_first_pass.rst
   * - 2026-12-25 10:09
     - derivative at ACS_WIDTH 8 (43d054d, again at f61666a), run d1
     - first complete pass: routed, GDS, sign-off of tcm_chip_acs8 (29 passed, record failed before its row was committed) and every project check passed
     - +0.041 (sign-off)
     - 0.0
     - +0.074 (sign-off)
     - 0 edges (13 gcells one track over)
     - 0 (DRC with extra rules, LVS pass)
     - 49,598 placed / 806,474 um2 (52.7% of the estimated core)
     - 2026-12-25_acs8_first_pass.rst
   * - 2026-12-25 12:27
     - c89ae8b with eco/eco1, and the derivative (c21056b), run r7
     - clean make signoff of all three layouts: release 1.1 and ECO 1 SIGNOFF PASS at the release bars (final DEFs byte for byte as in r5); the derivative's final DEF byte for byte run d1's, tcm_chip_acs8 28 passed with only record failed (no row in that checkout)
     - +0.041 (sign-off, derivative)
     - 0.0
     - +0.074 (sign-off, derivative)
     - 0 edges (derivative)
     - 0 (DRC and LVS pass on all three)
     - 49,598 placed / 806,474 um2 (derivative)
     - 2026-12-25_acs8_first_pass.rst
   * - 2026-12-25 16:22
     - derivative with acs8/traceback_read.patch and acs8/select_copies.patch (flow and settings at cb2da2b), run d2
     - the 52% outline (core 1,671.0 um): routed, GDS, sign-off of tcm_chip_acs8 at the release bars (28 passed; crossings, rebuilt and record failed, each then fixed and passed) and every project check passed
     - -0.036 (detailed route, before the ECO round); +0.043 (sign-off)
     - -0.132 (detailed route); 0.0 (sign-off)
     - +0.076 (sign-off)
     - 0 edges (59 gcells one to three tracks over)
     - 0 (DRC, LVS pass)
     - 50,378 placed / 814,911 um2 (52.8%)
     - 2026-12-25_release_2.0.rst
   * - 2026-12-25 17:46
     - release commit df62184, run r8
     - clean make signoff of all three layouts at the release bars: SIGNOFF PASS for tcm_chip (30 passed), tcm_chip_eco1 (31) and tcm_chip_acs8 (30), every project check passed; release 1.1's and ECO 1's final DEFs byte for byte as in r5, the derivative's as in d2
     - +0.043 (sign-off, derivative)
     - 0.0
     - +0.076 (sign-off, derivative)
     - 0 edges (derivative)
     - 0 (DRC and LVS pass on all three)
     - 50,378 placed / 814,911 um2 (derivative)
     - 2026-12-25_release_2.0.rst
   * - 2026-12-26 01:22
     - derivative with spare cells and its own constraints (flow and settings at de813d3), run d3, after trials t1 to t7
     - routed, GDS, hand-off views; sign-off of tcm_chip_acs8 with bench, size, placement, slack, exceptions, power, routing, constrained, ir and record (9 passed, record row renewed); utilization check misses (53.7%)
     - -0.174 (detailed route, before the ECO round); +0.046 (sign-off)
     - -3.530 (detailed route); 0.0 (sign-off)
     - +0.058 (sign-off)
     - 0 edges (80 gcells one to three tracks over)
     - 0 (router)
     - 51,764 placed, 720 of them spares / 828,564 um2 (53.7%)
     - 2026-12-26_release_2.1.rst
   * - 2026-12-26 01:42
     - release commit 5834e67, run r9
     - clean make signoff of all three layouts at the release bars: SIGNOFF PASS for tcm_chip (30 passed), tcm_chip_eco1 (31) and tcm_chip_acs8 (30); every project check passed but the derivative's floorplan check (utilization 53.7%, and the chain item fixed at 2eac704); all three final DEFs byte for byte as in r5 and d3
     - +0.046 (sign-off, derivative)
     - 0.0
     - +0.058 (sign-off, derivative)
     - 0 edges (derivative)
     - 0 (DRC and LVS pass on all three)
     - 51,764 placed / 828,564 um2 (derivative)
     - 2026-12-26_release_2.1.rst
   * - 2026-12-27 01:39
     - release 1.1 and the derivative at 533bd7e, ECO 1 at 948a3a4 (ring spacing), run e1
     - release 1.1's and the derivative's layouts rebuilt byte for byte, ECO 1 routed again with the core ring's TopMetal2 sides 5.0 um apart; make eco1-signoff at the release bars: SIGNOFF PASS tcm_chip_eco1 (32 passed), every project check passed; make check-wide-space fails on release 1.1's and the derivative's layouts (2 pairs each, 3.00 um)
     - +0.103 (sign-off, ECO 1)
     - 0.0
     - +0.078 (sign-off, ECO 1)
     - as release 1.1
     - 0 (DRC and LVS pass)
     - 41,937 placed / 719,108 um2 (ECO 1)
     - 2026-12-27_ring_space.rst
   * - 2026-12-27 02:38
     - commit 948a3a4, run r10
     - clean make signoff of all three layouts at the release bars: SIGNOFF PASS for tcm_chip (30 passed), tcm_chip_eco1 (31) and tcm_chip_acs8 (30); all three final DEFs byte for byte as in run e1; make exit 2 on the wide TopMetal2 space of release 1.1 and the derivative (known issues) and the derivative's utilization, every other project check passed
     - +0.103 (sign-off, ECO 1)
     - 0.0
     - +0.078 (sign-off, ECO 1)
     - as release 1.1
     - 0 (DRC and LVS pass on all three)
     - 41,937 placed / 719,108 um2 (ECO 1)
     - 2026-12-27_ring_space.rst
   * - 2026-12-27 06:28
     - derivative with the ring's TopMetal2 spacing in its settings (f31f48f), run d4
     - laid out again from the floorplan, routed, GDS, hand-off views; the ring's TopMetal2 sides 5.0 um apart, make check-wide-space finds no pair; record row renewed; make acs8-signoff at the release bars: SIGNOFF PASS tcm_chip_acs8 (31 passed), every project check passed but the utilization (53.7%)
     - -0.140 (detailed route, before the ECO round); +0.042 (sign-off)
     - -2.671 (detailed route); 0.0 (sign-off)
     - +0.058 (sign-off)
     - 0 edges
     - 0 (DRC and LVS pass)
     - 51,776 placed, 720 of them spares / 828,711 um2 (53.7%)
     - 2026-12-27_acs8_ring_space.rst
   * - 2026-12-27 07:31
     - commit 12710aa, run r11
     - clean make signoff of all three layouts at the release bars: SIGNOFF PASS for tcm_chip (30 passed), tcm_chip_eco1 (31) and tcm_chip_acs8 (30); release 1.1's and 1.2.2's final DEFs byte for byte as released, the derivative's as in run d4; make exit 2 on the wide TopMetal2 space of release 1.1 (known issue) and the derivative's utilization, every other project check passed
     - +0.042 (sign-off, derivative)
     - 0.0
     - +0.058 (sign-off, derivative)
     - 0 edges (derivative)
     - 0 (DRC and LVS pass on all three)
     - 51,776 placed / 828,711 um2 (derivative)
     - 2026-12-27_acs8_ring_space.rst

Runs on the RTL alone have none of the table's figures and are listed here:

* 2026-12-25 00:01, RTL c89ae8b (frozen), proofs of commit 15f0af1: property
  proofs of the five mutants that survived run r2, each proved on its unit
  and failing on its mutated copy, 16 of 16 checks as expected (``make
  mutant-proofs``, 2026-12-25_mutant_proofs.rst)
* 2026-12-25 05:09, RTL c89ae8b with eco/eco1, faults of commit 1f084a8:
  eight faults planted in the patched input map and INPUT_MAP, each caught by
  the bench run that it names, and both runs passing without a fault (``make
  eco1-faults``, 2026-12-25_eco1_faults.rst)
* 2026-12-25 10:30, the derivative's RTL (43d054d): a B step issued in
  reverse order stops the virus run on read_before_write_early, and the run
  passes without the fault (``make acs8-faults``,
  2026-12-25_acs8_read_before_write.rst)
* 2026-12-25 15:39, the derivative's RTL with both patches (d1c4fa6): the
  reversed B step stops the virus run on read_before_write_early, a copy of
  first_step loaded from second_step's next value stops it on
  select_copy_equal, and the run passes without a fault (``make
  acs8-faults``, 2026-12-25_release_2.0.rst)
