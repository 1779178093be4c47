Core clock skew on the routed wires, and release run r2
=======================================================

Run r1 passed sign-off but missed the project's clock check: the skew
among the core registers was 0.629 ns at the slow corner in func, bist and
shift, against the 0.6 ns target of make check-clocks (0.369 ns typical,
0.219 ns fast). This record follows the skew to its cause, lists the
attempts and their readings, and ends with release run r2 of the fix.

All readings at sign-off's slow corner (1.08 V, 125 C, extraction scaled
by 1.12), on core_clk registers only (SRAM pins and pins that a second
clock reaches left out), as make check-clocks counts them.

Where the skew sat
------------------

The arrivals in r1 (flow/clock_report.tcl on r1's final database and slow
SPEF) ran from 1.995 ns at tile 0's branch-metric table (next to the
tree's root) to 2.624 ns. The late end was not tile 1 as a whole: only
4 of 5,090 registers were over 2.6 ns and 44 over 2.5 ns, and all 44 sit
behind the clock gates of single ACS cells (u_acs.g_row[R].g_column[C].
u_cell_gate, ten registers each, 128 such gates on the chip).

Each such gate drives a small tree of its own, which the builder made of
three or four levels of inverters, most of them of size 1 and 2, driving
routed nets of 70 to 180 um across the ACS band. The path to the latest
register in r1::

    clock gate CLK                          1.723 ns (tree to the gate)
    gate -> inv_1 -> inv_1 (35 fF, 226 ps slew) -> inv_2 -> inv_4 -> register
    register CLK                            2.624 ns

The tree to the gates came out as the builder had estimated it (within
0.04 ns of the placement estimate at the tree stage), but the gated trees
did not. For the 25 latest ACS cells, gate to last register:

=====================  =================  =====================
reading                tree stage         routed (r1, sign-off)
=====================  =================  =====================
gate to last register  0.56 to 0.69 ns    0.66 to 0.91 ns
=====================  =================  =====================

The builder sized those inverters for the placement's wire estimate, and
the routed wires in the dense ACS band load the weak cells more than it
estimated; the spread of the register arrivals at the tree stage was
0.31 ns.

Attempts
--------

1. A tighter bound for the tree builder (cts_skew 0.3 -> 0.15 ns, run r1's
   flow): the same tree. Its log tells why: the builder counts the pins of
   the clock gates and SRAMs in its skew (CTS-0912: 1,054.7 ps, "passes
   -max_skew"; CTS-0927: a clock gate is reached 1,611.5 ps before the last
   register), and those lead their registers on purpose, so the bound
   does not act on the skew among registers.
2. The layout tool's routed tree repair (repair_clock_tree -max_skew 0.45
   and 0.35 ns on r1's routed database, three rounds): nothing changed,
   skew 0.629 ns before and after. It judges the same skew as the builder
   (1,810.5 ps for core_clk, gates and SRAM pins included) and found no
   round that bettered it.
3. Each ACS cell's gated tree rebuilt as one level of two buffers (size 4
   or size 2), on the tree stage's database: at the placement estimate the
   latest register moved from 2.344 to 2.450 ns (size 4) and 2.510 ns
   (size 2), so the skew grew from 0.31 to 0.42 and 0.48 ns there. Not
   taken.
4. ECO on the routed wires (flow/eco.tcl): in each ECO round, while the
   skew is over 0.50 ns, the buffers and inverters below size 4 on the
   clock paths of the registers later than the earliest plus 0.50 ns are
   made size 4, and the round's legalization and rerouting take them in.
   On r1's routed database: 11 cells in round 1 (skew 0.629 -> 0.521 ns),
   4 in round 2 (0.499 ns), none left after that. Taken.

The aim of 0.50 ns keeps 0.1 ns for the other modes and corners and for
the difference between the ECO session's reading (every mode loaded) and
the check's; with an aim of 0.45 ns the sizing stopped at 0.497 ns, since
no weak cell was left on the late paths. Size 4 was the step tried; the
latest registers of r2 have no weak cell left on their paths.

Run r2
------

A clean checkout of commit 2c731d9 was built from an empty folder
(``make build/flow/final.gds handoff``, 12 minutes on 8 threads); its
final DEF and database are byte for byte those of the same scripts run on
r1's routed database beforehand. The ECO stage read::

    register skew before   0.629 ns
    eco round 1: setup 0.018 hold 0.014, register skew 0.629; 11 clock cells made size 4
    eco round 2: setup 0.112 hold 0.019, register skew 0.521; 4 clock cells made size 4
    eco round 3: setup 0.112 hold 0.019, register skew 0.499 (hold repair only)
    setup +0.112, hold +0.073, DRC 0, antenna 0, register skew 0.500 ns

In round 1 the repairs ran on the global routes' estimate, which the
sizing step loads (estimate_parasitics -global_routing), and not on the
extraction as in r1: 1,104 cells changed there (141 in all of r1's ECO),
and the cell area rose by 2,301 um2 (0.3%). The estimate is not needed
for the sizing itself, since the wires stay as they are.

make check-clocks on r2 (slow / typical / fast)::

    func   core_clk  insertion 2.495 / 1.527 / 0.974   skew 0.500 / 0.294 / 0.174   pass
    bist   core_clk  insertion 2.495 / 1.527 / 0.974   skew 0.500 / 0.294 / 0.174   pass
    shift  core_clk  insertion 2.495 / 1.527 / 0.974   skew 0.501 / 0.294 / 0.174   pass
    link ports within 57 ps slow, 37 ps typical, 25 ps fast; SRAM lead 0.451 to 0.691 ns (func, slow)

The sign-off figures were recorded on the r2 build with ``signoff run
--record`` (bench, size, placement, slack, exceptions, power, routing: 7
passed), and the whole run with ``--release`` followed on the same build,
after the Liberty models of the new layout were committed (commit
d9d2aa6)::

    PASS  mutants      2 of 2 items passed, 1035 s
    PASS  lvs          25 of 25 items passed, 2004 s
    PASS  drc          3 of 3 items passed, 2066 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults

The project's own checks ran after it in the same make (exit status 0):
the clock check above, the clock-buffer IR check (3.53 mV against 14.4
mV), the IR maps at 1.25 times the virus power (VDD 4.95 mV, 0.41%; VSS
3.64 mV, 0.30%; worst clock cell 4.95 mV; runs/ir_maps.rst), the hand-off
read-back (the Liberty models within 0.19 ns of flat timing, on the
pessimistic side), the four-state start, utilization (52.3%: 718,541 um2
of cells in 1,373,445 um2, within the 52% and the 1.5 points for repair
and hold cells), the floorplan check and the scan shift of all three
chains, and each bad-input test failed as it should. Sign-off's IR at the
virus power read 3.53 mV (0.29%) on VDD. DRC counts 0 markers; as in r1,
873 markers of the recommended bond-pad rule Pad.fR inside the pad cells
are not counted by sign-off, and its extra rules are not run above 10,000
cells. Mutants: 27 of 30 (90%), control 18 of 20, the same three survivors
as in r1.

Worst paths at sign-off (record run, slack in ns)::

    setup, func/bist slow: u_core.u_tile1.u_traceback.state[1] -> u_core.u_tile1.u_decbank3.u_macro_gate.u_icg/GATE   +0.1035
    setup, shift slow:     scan_in[1] -> u_core.u_reorder.u_portb_mux.clk1_enable/SCD                                 +3.1806
    hold, fast (every mode): u_core.u_tile0.u_symbuf0.macro_bist_data -> u_core.u_tile0.u_symbuf0.u_macro/A_BIST_DIN[44] +0.0781
    recovery, slow:        u_core.u_reorder.u_ram.u_local_rst.u_stage2 -> u_core.u_reorder.u_ram.b_dout[30] (bist)    +1.6726
    removal, fast:         u_core.u_tile1.u_acs.g_row[5].u_row_rst.u_sync.u_stage2 -> ...g_column[0].value[8]         +0.1766

=========================  ===================  ======================  ======================
figure                     run s9 (1,650 core)  run r1 (52% outline)    run r2 (clock sizing)
=========================  ===================  ======================  ======================
die area (um2)             5,616,900            5,476,536               5,476,536
cell area (um2)            719,771              716,240                 718,541
placed cells               (not recorded)       41,886                  41,888
setup slack, slow          +0.041 ns            +0.070 ns               +0.103 ns
hold slack, fast           +0.070 ns            +0.077 ns               +0.078 ns
core skew, slow            0.436 ns (func)      0.629 ns (every mode)   0.500 ns (every mode)
core insertion, slow       2.492 ns             2.624 ns                2.495 ns
power (typical)            41.89 mW             42.14 mW                42.24 mW
verdict                    SIGNOFF OPEN         SIGNOFF PASS (release)  SIGNOFF PASS (release)
=========================  ===================  ======================  ======================
