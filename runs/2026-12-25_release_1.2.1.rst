ECO 1 at its cause, release 1.2.1 (runs r4 and r5)
==================================================

Release 1.2's ECO (run r3, 2026-12-25_eco1.rst) missed both of its size
goals, with 129 cells added and 472 nets rerouted. The excess was timing
repair behind the map, which read the late FIFO data and put about ten gate
levels of copied logic behind them. This record covers the work on that
cause and the runs that sign release 1.2.1 off.

Run r5 is a clean checkout of commit fe29721 built from an empty folder at
8 threads with one ``make signoff SIGNOFF_ARGS=--release``: release 1.1's
flow from synthesis to GDS, the ECO in build/eco1 on that make's routed
database, and sign-off with the project's checks on both layouts. Run r4,
the same from commit 5ebd5d6, failed one ECO check (see the last section),
and commit fe29721 only renews the views that it named. The ECO's figures
in runs/signoff.csv were recorded with ``signoff run --record`` on the ECO
built at commit 1f084a8, and again on run r5's build, which wrote the same figures.

The verdicts of run r5, at the release bars, in that one make::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS tcm_chip_eco1: 31 passed; not applicable: lock, levels, faults

Every project check passed on both layouts in the same make, each with its
bad-input test, and the make ended with exit 0 after 74 minutes.

Release 1.1's final DEF came out byte for byte as before, and the ECO's
final DEF came out the same in three builds (the working build at 1f084a8,
runs r4 and r5)::

    578b74bf88b14781e84953e1c257d43e30cdf7165567e46834c3447cbcfa5e44  build/flow/final.def
    58e572af262c973fb72b64f5ab03921f1eaab4ee7a62d33a8fc2229cfeb05669  build/eco1/final.def

The cause
---------

In run r3 the worst path before repair ran from the FIFO's read pointer
through the release's pop and multiplexer logic to a pop-qualified data net
(u_core.u_splitter._1422_, 7.56 ns after the clock edge at the slow corner)
and then through eleven copied cells into the step word (-1.210 ns). The
copied cones held the map, the step word's select and its hold term,
because flow/eco_cones.py copied each changed register's whole next-state
logic from the resynthesised netlist, and that synthesis knew nothing of
the layout's arrival times.

What was changed
----------------

Each change was judged on the ECO stage's setup after the patch and before
repair, a stage run of about five minutes:

1. Resynthesis against the layout. Each module's copied cone is written as
   a small module, flow/eco_arrivals.tcl writes its budget from the
   release's routed database (the arrival time and driving cell of each
   input, the required time of each output, slow corner, func), and the cone
   is synthesised again against it (tools/cone_synth.tcl). The late data then
   enter last.
2. Rewiring inside the old cone. For each changed register the ECO looks, up
   to six gate levels back, for one gate input whose new value alone gives
   the new next state, and copies only the cone of that input. In the
   splitter that is the data input of the step word's last select, for all
   ten bits. In the SPI slave it is an input of the read multiplexer of bits
   0 and 1. The release's select and multiplexer stay, and so do the wires
   round them.
3. Inputs held where they do not matter. A copied input cone still read the
   step word's select and hold terms, which the old gate behind the pin
   applies anyway. Each input of a cone is tied to 0 or 1 in turn, and the
   tie stays where every output still gives the new next state on both sets
   of random values. In the splitter 11 of 23 inputs were tied (the select
   and hold nets and nine step word bits), and the cone became the map
   alone, from INPUT_MAP and the ten pop-qualified FIFO nets: 36 cells after
   resynthesis. Sign-off's equivalence and rtl checks prove the result.
4. Repair of the patch's nets only. The ECO stage's repair_design also
   buffered release 1.1's slew margins far from the patch (three buffers,
   two of them in tile 1), and the router then ripped up about 20 tile 1
   nets round them. The stage now holds every net outside the patch while
   repair_design runs.

The worst path before repair now passes five cells of the map and the
release's o21ai behind the pop-qualified net (ECO stage log of run r5)::

     2    0.027    0.785    0.898    7.648 ^ u_core.u_splitter._1490_/Y (sg13g2_nor4_1)
     2    0.013    0.419    0.390    8.038 v eco1_cell_2241/Y (sg13g2_a22oi_1)
     2    0.012    0.322    0.414    8.452 ^ eco1_cell_2245/Y (sg13g2_nor3_1)
     2    0.013    0.192    0.261    8.713 v eco1_cell_2247/Y (sg13g2_nand2_1)
     3    0.017    0.181    0.196    8.909 ^ eco1_cell_2249/Y (sg13g2_nor2_2)
     1    0.004    0.121    0.102    9.010 v eco1_cell_2251/Y (sg13g2_nor2_1)
     1    0.004    0.126    0.180    9.191 ^ u_core.u_splitter._1567_/Y (sg13g2_o21ai_1)
                                    -0.364   slack (VIOLATED)

The rest of that slack is the release's own nor4_1 and nor3_1 drivers of the
ten FIFO nets, which now drive two gates each. One repair round sizes 8
start cells in place on that path and adds 3 buffers.

Attempts
--------

Each row is an ECO stage on run r3's release database at 8 threads unless
noted. Cells are the cells added. Nets are the nets whose wires differ from
release 1.1's, counted by scripts/eco_nets.py as new nets, nets with changed
pins, ripped-up neighbours and removed nets; on run r3's layout and on the
kept one that sum equals sign-off's nets_rerouted exactly. Rows 1 to 3 and
4 ran with intermediate versions of the scripts in a scratch folder, and the
kept row is what commit 1f084a8 builds.

====  ===============================================  =====  =====  ==========  ==========
row   patch                                            cells  nets   setup       setup
                                                                     before      after
                                                                     repair      repair
====  ===============================================  =====  =====  ==========  ==========
r3    whole cones copied (release 1.2)                 129    472    -1.210      +0.110
1     whole cones, resynthesised against the layout    94     306    -0.450      +0.110
1a    the same, built 0.1 ns inside the budget         99     282    -0.335      +0.025
      (4 threads)
2     rewired gate inputs, resynthesised               72     194    -0.345      +0.104
3     2 with inputs tied, the map alone                56     164    -0.364      +0.103
kept  3 with repair_design on the patch's nets only    53     134    -0.364      +0.103
4     kept, new cells moved to the least-wired 5 um    53     134    -0.352      +0.105
      bin round their targets (6 threads)
====  ===============================================  =====  =====  ==========  ==========

Setup is the ECO stage's own reading (slow corner, every mode loaded). Row
1 already met the cell goal but missed the net goal, because whole cones
replace the release's select gates (41 cells swept, their nets and their
inputs' nets rerouted). Row 2 keeps those gates, and row 3 takes the select
and hold logic out of the copied cones, which leaves five map levels behind
the late nets where run r3 had eleven. Row 4 tried the placement for free
tracks: 41 of 50 new cells moved by one bin towards less wire in the
release's Metal1 to Metal3, and the router ripped up 46 neighbours as
before (other nets, but as many), so it was not kept.

The rerouted nets of the kept layout (build/eco1/nets.txt, written by
``make eco1-nets``), against the count of the specification (section ECO 1):

====================================  =====  =====================================
class                                 nets   specification
====================================  =====  =====================================
new nets                              53     47 to 81, one for each added cell
nets whose pins changed               31     25 to 35
ripped-up neighbours                  46     up to one for each touched net
removed with the 4 swept cells        4      not counted
total (sign-off's nets_rerouted)      134    144 to 232, goal 250
====================================  =====  =====================================

The ripped-up neighbours lie round the map's cells at the west end of the
centre channel (about 35, FIFO, splitter and clock leaf nets) and round the
register file's new cells and the INPUT_MAP nets in the south-east.

Figures of run r5
-----------------

Sign-off's frozen check on the final layout against release 1.1's routed
DEF passed every item (ports, pins, pin order, outline, placement with the
4 removed cells listed)::

    cells_added=53 cells_removed=4 cells_resized=8 cells_moved=0 nets_rerouted=134

The patch is 50 cells: the 2 INPUT_MAP flip-flops, 36 cells of the map, 5
of the read path and 4 of INPUT_MAP's write enable (each cone as
resynthesised), and 3 copied cells of the address decode of 0x0F, which the
write enable and the read path share. Repair added 3 buffers and sized 8
start cells in place.

Worst slack in each mode and corner, sign-off's timing (slow corner with
maximum RC, fast with minimum RC, 5% derates):

=====  ======  =======  =======  =======  =======  =======  =======
mode   corner  setup    setup    setup    hold     hold     hold
               run r2   run r3   run r5   run r2   run r3   run r5
=====  ======  =======  =======  =======  =======  =======  =======
func   slow    +0.103   +0.117   +0.103   +0.250   +0.250   +0.250
func   typ     +1.096   +1.096   +1.092   +0.154   +0.154   +0.154
func   fast    +1.666   +1.667   +1.665   +0.078   +0.078   +0.078
bist   slow    +0.103   +0.117   +0.103   +0.250   +0.250   +0.250
bist   typ     +1.096   +1.096   +1.092   +0.154   +0.154   +0.154
bist   fast    +1.666   +1.667   +1.665   +0.078   +0.078   +0.078
shift  slow    +3.181   +3.183   +3.182   +0.250   +0.250   +0.250
shift  typ     +3.091   +3.092   +3.092   +0.154   +0.154   +0.154
shift  fast    +3.021   +3.022   +3.022   +0.078   +0.078   +0.078
=====  ======  =======  =======  =======  =======  =======  =======

The worst path of func and bist is release 1.1's own again, from tile 1's
traceback to a decision bank's clock gate, at +0.1035 ns on both layouts.
In run r3 it read +0.121 ns on the ECO's layout: the unrestricted
repair_design had put buffers into tile 1, and the router ripped up three of
that path's nets (net2613, u_core.u_tile1._0894_ and
u_core.u_tile1.u_decbank3._054_) and coupled neighbours of others; their new
wires carried up to 1.1 fF less, which made the path 18 ps faster
(sign-off's setup reports of both layouts of run r3, compared pin by pin along the path).

The worst paths through the new logic, at the slow corner in func, from a
session of the layout tool on the ECO's database with sign-off's slow extraction and the
project's constraints (on run r4's build, whose ECO DEF is the same file as
run r5's):

===========================================  ======================================  ========
endpoint                                     from                                    slack
===========================================  ======================================  ========
u_core.u_splitter.symbols[35] D              u_core.u_in_fifo.rd_ptr_gray[4] Q       +0.229
u_core.u_splitter.symbols[36] D              the same                                +0.241
u_core.u_splitter.symbols[37] D              the same                                +0.243
u_core.u_regs.input_map[1] D                 (register write)                        +3.241
===========================================  ======================================  ========

The least hold through the new logic at the slow corner is +0.888 ns
(input_map[1] scan input); sign-off's hold at the fast corner is +0.078 ns
on release 1.1's paths in every mode.

The project's checks on the ECO's layout (make eco1-signoff, within the
same make):

==========================  ==========================================================
check                       run r5
==========================  ==========================================================
clocks                      insertion 2.497 ns, core skew 0.500 ns slow in func and bist,
                            0.501 ns in shift, 0.295 ns typical, 0.175 ns fast; link
                            ports within 56 ps
clock-buffer IR drop        3.53 mV against 14.4 mV (sign-off's drop at the virus power)
IR at 1.25 times virus      4.95 mV (0.41%) on VDD, 3.64 mV (0.30%) on VSS, worst clock
                            cells 4.95 and 3.64 mV (maps in eco1_ir_maps.rst)
utilization                 52.4% (719,108 um2 of cells in 1,373,445 um2)
scan shift                  chains of 1,943, 1,943 and 1,945 flip-flops from the ECO's
                            chain list, with rst_n high and low
four-state start            passes
hand-off read-back          passes
==========================  ==========================================================

Picture
-------

.. image:: eco1_cells.png

The layout of run r5 with the patch's 50 cells in red (the map at the west
end of the centre channel, INPUT_MAP and the read path in the register file
in the south-east) and repair's 3 cells in blue, drawn by ``make
eco1-image``.

What failed or went unchecked
-----------------------------

* Run r4 ended SIGNOFF PASS for tcm_chip and SIGNOFF FAIL for
  tcm_chip_eco1 on the rebuilt check alone: handoff/eco1 still held release
  1.2's Liberty views, whose spi_cs_n setup and link_out_data[0] delays lie a
  few ps from the new layout's. Commit fe29721 copies run r4's views there
  (make eco1-handoff-copy), and run r5 repeats the whole make.
* The placement towards free tracks (row 4) did not lower the ripped-up
  count and was not kept; no other placement for free tracks was tried.
* The arrival times of a cone's inputs are those of release 1.1's layout.
  The loads that the patch adds slow the FIFO nets by about 0.15 ns, which
  the budget does not hold; the repair round takes that up.
* The tied inputs of row 3 rest on random simulation when they are chosen;
  the proof is sign-off's equivalence check of the whole netlist, which
  passed in runs r4 and r5.
* The paths through the new logic come from our own session on sign-off's
  extraction, not from sign-off's reports, which name only the worst paths
  of each group.
* The lock check is not applicable in a clean checkout without the limits'
  source folder beside it; in the working checkout it passes.
* The bench's runs took 45 s in all on the ECO's copy in the record run at
  1f084a8, beside other work, over sign-off's 40 s note; in run r5 sign-off
  gave no such note.
