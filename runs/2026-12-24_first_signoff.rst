First complete sign-off
=======================

Run s9 took the RTL of commit c89ae8b (frozen) from synthesis to GDS with the
flow of commit 0244fc5, 8 threads, and ran ``make signoff
SIGNOFF_ARGS=--record``: the whole sign-off in the modes func, bist and
shift at the slow, typical and fast corners, then the project's own checks
and their bad-input tests. The layout stages ran from 06:13 to 06:31 UTC on
24 December; after the ECO change below, the ECO, GDS and hand-off views
were made again from 06:45, and the sign-off run took about 65 minutes,
most of it in DRC.

Verdict
-------

The run ended at 07:50 UTC with::

    figures: bench_cycles_per_symbol=13.05 synth_cells=31954 die_area_um2=5.6169e+06
      core_area_um2=2.7127e+06 cell_area_um2=7.1977e+05 power_mw=41.891
      setup_slack_ns=0.04121 hold_slack_ns=0.070415
    SIGNOFF OPEN tcm_chip (not signed off): 27 passed; open: mutants, goals;
      not applicable: frozen, rebuilt, levels, faults, record

Both open items are listed in signoff/pending: the throughput goal, which
the locked limits state for ACS_WIDTH 8 (13.05 cycles per 4D symbol against
7.5, where width 4 scales the goal to 15), and the mutants of the all draw,
24 of 30 caught (80%, 85% needed; 4 more proved equivalent, control draw 18
of 20). Record wrote runs/signoff.csv, which later runs are held to.

============================  ==================================================
check                         result
============================  ==================================================
slack, 69 items               setup +0.041 ns slow (func, bist), +2.93 ns shift;
                              hold +0.070 ns fast
electrical, clocks, sdc       pass (16 pad pins facing the board listed)
crossings                     20 of 20 items, 2,341 crossings
gatesim                       24 of 24 items (synthesized and routed netlists)
equiv, rtl                    pass (rtl compared with scan_en at 0)
power, ir                     41.89 mW at typical on test=virus; drop 0.30% VDD,
                              0.22% VSS (limit 1.6%)
routing, antenna              0 router markers, no antenna violation
drc, lvs                      pass (3,344 s and 1,966 s)
coverage                      99.7% lines, 99.4% branches
============================  ==================================================

The project's own checks after it all passed, and each failed on its bad
input::

    check clocks: PASS (core_clk 2.492 ns, skew 0.436 ns func slow; 0.517 ns shift slow;
      link port registers within 0.082 ns of their mean)
    check clock ir: PASS, worst 3.57 mV against 14.4 mV
    xcheck: PASS, 355 samples in 1500 ns after rst_n rose
    OPEN utilization: 48.9% (719771 um2 of cells in 1471368 um2), limit 52%,
      limit held once the outline is fixed
    PASS chains: lengths [1943, 1943, 1943]
    scan shift: PASS (rst_n high), scan shift: PASS (rst_n low)

What came before
----------------

Run s8 (flow of commit f6d6c39) was the first layout to pass timing at
sign-off, and its whole run (05:00 to 06:10) failed three things, each
mended before s9:

* gatesim, 2 of 24 items: from random and all-ones starts a random
  link_out_valid put out a byte at 0 ns, before rst_n had cleared it, and
  the bench's SRAM models counted a random rise of A_BIST_EN at 0 ns as a
  BIST run, which moved the planted fault of ``test=bist_fault`` to the
  wrong runs. The bench now watches the output link from its first chip
  reset, and the models count BIST runs after the start (24 of 24 on s8).
* The project's clock check: skew 0.619 ns in shift at the slow corner,
  where the link registers take core_clk through the test mux at the root of
  a tree 0.6 ns shorter than the core tree. A buffer after that mux took it
  to 0.516 ns.
* make signoff stopped its own checks at the first miss; they now all run.

A first whole run on s9 was stopped after 20 minutes, because electrical
found one register output at 325.9 fF against 300 fF at the slow corner,
which the ECO did not look for. The ECO now mends slew, capacitance and
fanout misses on the scaled extraction first (2 before, none after).

DRC
---

The kit's decks run with the recommended rules on. They report 873
markers of the recommended exit length of metal from a bond pad (Pad.fR on
Metal2 to TopMetal2), where the kit's bond pad meets the pad cell's 3 um
pin. They lie inside the pad cells, which sign-off takes as black boxes,
and are not counted. They cannot be mended outside the kit's cells without
touching the pad ring's supply rails 4 um inside the pad cell.
