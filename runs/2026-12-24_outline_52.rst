The 52% outline
===============

The runs of 24 December, 14:10 to 16:00 UTC, moved the chip from the 1,650
um core of run s9 to the outline that 52% utilization gives (a 1,620.2 um
core, a 2,340.2 um die). All were made with 8 threads. Timing is the flow's
own, func at the slow corner with the extraction scaled as sign-off does,
unless noted.

Floorplan
---------

The outline took its height from the symbol bands (95 to 85 um) and the
channel (220 to 210 um), and its width from the outer decision strips, whose
gap shrank to the two halos (60 to 20 um) so that tile 1's outer strip clears
the keep-out. The ACS bands kept 250.7 um. Tile 0's two bands and tile 1's
symbol band run on east of the strips into the block that run s9 left to
fill, and the top-level units got exclusive regions by data flow (doc/spec.rst,
Regions).

The first layout of that floorplan (run A, commit fc17b9f) read -3.641 ns at
placement and -1.505 ns after global route, with 29 gcell edges over
capacity. Two causes showed in its paths:

* The reset controller had been fenced into the south-east corner with the
  SPI slave. The core reset then reached the tiles' reset stages through 40
  buffers (5.5 ns)::

      u_core.u_rst.u_core_rst.u_sync.u_stage2/Q ... 40 buffers ...
      u_core.u_tile0.u_decbank2.u_local_rst.u_stage2/RESET_B   recovery +0.639

* The tile's own gates, outside its units, had all gone to the symbol band.
  Those between traceback registers crossed the inner decision strip twice,
  and global routing took them round the strip::

      u_core.u_tile1.u_traceback.state[5] -> u_core.u_tile1._1058_ (symbol band)
      rebuffer4781/X   0.464 pF  2.908 ns slew  1.814 ns
      -> u_core.u_tile1.u_traceback.step_x[1]/D            setup -1.322

  Such a net goes round the strip by whichever passage is least crowded in
  that round, so its delay moved by a nanosecond or more between repair
  rounds. This is the swing of global-route readings that run s9 and the
  band-fence runs had shown.

The fix (commit 7354af1) puts each of the tile's own gates in the band that
holds most of the cells it connects to, and leaves reset and clock control
unfenced, so that the placer puts the synchronizers near the middle of their
loads.

Power grid
----------

Run s9 had TopMetal1 straps at half pitch over the ACS bands. With the new
floorplan, the same grid (run B) ended global route with 85 gcell edges over
capacity and 2,009 tracks over the adjusted capacity, against 29 edges and
1,476 tracks with one pitch everywhere (run A, otherwise the same), so the
mesh now has one pitch. The drop is read below.

Global route, round by round
----------------------------

==========  ======================================  ==============================  ==============  ==============
run         change                                  setup by round (ns)             over capacity   adjusted
                                                                                    (edges)         overflow
==========  ======================================  ==============================  ==============  ==============
s9          1,650 um core                           -1.609, -0.240, +0.076, -0.111  0               4,317 / 3,711
A           52% outline, top fences with reset      ..., -0.617, -1.423, -1.505     29              1,932 / 1,476
B           as A, half-pitch straps over ACS bands  +0.023 at the end               85              2,368 / 2,009
B2          tile gates by band, no top fences       -0.165, -1.528, -0.244, +0.152  0               1,039 / 1,106
A2          tile gates by band, top fences          -0.988, +0.005, +0.005          0               407 / 407
s10         as A2, core side 1,620.2 um             -0.713, +0.083, +0.079          0               436 / 406
==========  ======================================  ==============================  ==============  ==============

The adjusted overflow is given at the first and at the last global route.
The first round is before any repair at global route. With the tile gates in
their bands and the top-level units fenced, the rounds after the first agree
within a few picoseconds, and the round after the antenna repair no longer
moves.

Sign-off of run s10
-------------------

Run s10 (flow of commit c12228d) was taken to a whole sign-off in build/flow.
Slack, bench, gatesim, equivalence, power, IR drop, DRC and LVS passed, and
three items failed:

* crossings, 18 of 20. Two entries of the port B BIST crossings named
  targets that this netlist no longer crosses::

      fail static/u_core.u_reorder.u_ram.b_macro_bist_*: u_core.u_reorder.u_ram.b_dout,
        u_core.u_reorder.u_ram.bist_fail, u_core.u_reorder.u_ram.u_b_macro_gate.*,
        u_core.u_reorder.u_ram.b_read_pending: matches no crossing that an earlier entry has not taken

  In run s9 a repair buffer stood between the BIST enable registers and the
  macro's B_BIST_EN pin; here the enable's net reaches the pin and the read
  flag's logic together, so the modes' case analysis on B_BIST_EN holds
  those terms and the tracer finds no crossing into them. The entries now
  name only the macro and the link transmitter's word (commit da20533), and
  crossings passed 20 of 20 on the same layout.
* rebuilt: the hand-off views were not committed yet.
* record: the figures moved from those of run s9.

The project's clock check failed on the core tree's skew: 0.619 ns in func,
0.701 ns in bist and 0.743 ns in shift at the slow corner, against 0.6 ns.
In bist the port B registers and in shift the SPI registers join core_clk
behind their muxes about 0.1 ns ahead of the rest. Two buffers after each of
those muxes (commit af20232) brought bist and shift to the func figure.

The SPI release bound
---------------------

The bound on rst_n to the SPI front end's reset pins (9.85 ns) first stood
among the functional constraints that placement reads. It changed nothing
in synthesis, but placement repair saw it and the layout that followed ended
its ECO at -0.092 ns (tile 1's ACS array, 40 gates deep, 0.19 ns of skew
against the path). The bound now applies behind the clock tree, where its
skew budget belongs, so placement is the same as without it, and the ECO
ended at +0.046 ns.

Release run r1
--------------

A clean checkout of commit 60da2e0 (layout scripts of commit 99dba52) was
built from an empty folder with ``make signoff``; its final DEF is byte for
byte the one of the same scripts built beforehand. Sign-off's figures were
recorded with ``signoff run --record`` on that build (bench, size,
placement, slack, exceptions, power, routing), and the whole run with
``--release`` then ended::

    PASS  drc          3 of 3 items passed, 1870 s
    PASS  lvs          25 of 25 items passed, 1948 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults

Worst paths at sign-off::

    setup, func slow: u_core.u_tile0.u_traceback.state[4] -> u_core.u_tile0.u_traceback.step_z[1]   +0.0705
    hold, fast:       u_core.u_tile0.u_symbuf0.macro_bist_data -> u_core.u_tile0.u_symbuf0.u_macro  +0.0775
    recovery, slow:   u_core.u_rst.u_core_rst.u_sync.u_stage2 -> u_core.u_tile1.tile_rate[1]        +1.6925
    removal, fast:    u_core.u_tile1.u_acs.g_row[5].u_row_rst.u_sync.u_stage2 -> ...value[8]         +0.1736

The project's own checks ran on the same layout (the clock, hand-off,
pinout, four-state, scan and utilization checks in the build's first pass,
the clock-buffer IR check and the IR maps by hand on the sign-off output of
the release run). All pass except the clock check:

    func   slow  core_clk   insertion 2.624   skew 0.629   FAIL
    bist   slow  core_clk   insertion 2.624   skew 0.629   FAIL
    shift  slow  core_clk   insertion 2.624   skew 0.629   FAIL
    (typical 0.369, fast 0.219; link ports within 57 ps slow, 25 ps fast)

The skew is listed in signoff/pending. A second pass of the release make
after sign-off rebuilt stages in the same folder, because a hand-run make
with another thread count had changed their stamps there; its results are
not used.

==========================  ===================  ======================
figure                      run s9 (1,650 core)  run r1 (52% outline)
==========================  ===================  ======================
die area (um2)              5,616,900            5,476,536
utilization                 48.9%                52.1%
setup slack, slow           +0.041 ns            +0.070 ns
hold slack, fast            +0.070 ns            +0.077 ns
global route, over cap.     0 edges, 3,711       0 edges, 434 tracks
core skew, slow             0.436 ns (func)      0.629 ns (every mode)
IR drop VDD (virus power)   0.30%                0.29%
power (typical)             41.89 mW             42.14 mW
mutants                     24 of 30             27 of 30
verdict                     SIGNOFF OPEN         SIGNOFF PASS (release)
==========================  ===================  ======================
