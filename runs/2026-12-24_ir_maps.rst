IR maps at 1.25 times the virus power
=====================================

The hand-off asks for maps of the static drop on both core rails at 1.25
times the power of the virus run, and the specification holds that drop to
2% of 1.2 V (24 mV) on each rail and 1.5% (18 mV) at every clock buffer,
clock gate and clock mux. Sign-off judges the drop at the virus power itself
against 1.6%, so these figures are the project's own. They come from the
final layout, run r1 (layout of commit 99dba52, the 2,340.2 um die).

How it was run
--------------

flow/ir_drop.tcl and scripts/ir_maps.py, as ``make ir-maps`` runs them, on
the final database with 4 threads (the make target was not used for this
record: the two rails were solved by hand with the same script, settings and
inputs, because the release build was busy with sign-off). The power of each
instance is sign-off's own for the virus run (power/instances.tsv of the
record run on the release build, typical corner, 13.05 core cycles per 4D
symbol), multiplied by 1.25, which gives 41.2 mW of core cells and SRAMs.
Pad cells get no power, because their current comes from IOVDD and sign-off
leaves it out too. The sources are the six VDD and six VSS pins on the
TopMetal2 of their bond pads, as in sign-off's ir scripts. On run s9 this
solver read about a fifth more than sign-off's at the worst point, so the
figures err on the high side.

Results
-------

=====  ==========  ==========  ========  ==============  ============  ==========
rail   worst drop  of 1.2 V    limit     margin          worst clock   margin
                                                         cell          (18 mV)
=====  ==========  ==========  ========  ==============  ============  ==========
VDD    4.94 mV     0.411%      24 mV     19.06 mV (79%)  4.94 mV       13.06 mV
VSS    3.63 mV     0.302%      24 mV     20.37 mV (85%)  3.63 mV       14.37 mV
=====  ==========  ==========  ========  ==============  ============  ==========

The check's report::

    clock cells: 2010; limits 24.0 mV a rail, 18.0 mV at clock cells
    net    worst_mV  margin_mV  clock_mV  margin_mV  worst instance / worst clock cell
    VDD        4.94      19.06      4.94      13.06  rebuffer8096 / clkbuf_leaf_12__014_
    VSS        3.63      20.37      3.63      14.37  u_core.u_tile1.u_acs.g_segment[0].field[7]$_DFF_PN0_ / clkbuf_leaf_8__014_
    check ir: PASS

Where the drop is
-----------------

On VDD the worst point is at x 1,656 um, y 1,274 um (die coordinates), in
the free area east of tile 1's symbol strip and south-west of the keep-out,
which carries no supply pad and sends the current from the north-east round
it. On VSS the worst point is in tile 1's ACS band. Run s9, with twice the
TopMetal1 straps over the ACS bands on the 2,370 um die, read 5.45 mV and
3.70 mV here, so the single strap pitch costs no margin. The maps, the
tables of the worst instances and their captions are in runs/ir_maps.rst.
