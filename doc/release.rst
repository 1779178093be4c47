Stratford-TCMD release 1.0
==========================

Release 1.0 is commit 60da2e0, whose layout was built from a clean checkout
of that commit (run r1). The layout scripts and sources are those of commit
99dba52; the later commits before 60da2e0 hold only records and the
sign-off figures.

Verdict
-------

``make signoff`` from an empty build folder took the chip from synthesis to
GDS. On that build the sign-off figures were recorded with ``signoff run
--record`` (bench, size, placement, slack, exceptions, power and routing,
the checks whose figures runs/signoff.csv holds), and the whole sign-off run
with ``--release`` then ended::

    SIGNOFF PASS tcm_chip: 30 passed; not applicable: lock, frozen, levels, faults

The lock does not apply in a checkout without the limits' source folder
beside it; the limits file itself is the locked one. Sign-off's DRC ran the
kit's main decks and not its extra rules, which it leaves out above 10,000
cells, and it does not count 873 markers of a recommended rule (Pad.fR)
inside the pad cells, where the kit's bond pad meets the I/O cell's pin.

Main figures
------------

===========================  ============================================
item                         run r1
===========================  ============================================
setup slack                  +0.070 ns (slow, func and bist), +3.17 ns (slow, shift)
hold slack                   +0.077 ns (fast, every mode)
die                          2,340.2 um square, 5,476,536 um2
utilization                  52.1% of the core beside SRAMs, halos, keep-out
power at the virus workload  42.1 mW (typical corner)
IR drop at virus power       3.52 mV (0.29%) on VDD
IR drop at 1.25 times        4.94 mV VDD, 3.63 mV VSS, 4.94 mV at clock cells
throughput                   13.05 core cycles per 4D symbol
mutants                      27 of 30 (90%), control 18 of 20
coverage                     99.7% of lines, 99.4% of branches
===========================  ============================================

Hand-off views
--------------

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

The read-back check passed on the final layout. The Liberty models read at
most 0.19 ns less slack than flat timing at the ports with a budget; their
arcs carry no OCV derate, so the parent applies the 5% derates. The
committed LEF and Liberty views are held equal to the rebuilt ones by
sign-off's rebuilt check (4 of 4 in run r1).

Open items
----------

* Core clock skew: 0.629 ns at the slow corner in func, bist and shift,
  against the 0.6 ns target (0.369 ns typical, 0.219 ns fast), from tile
  0's registers next to the tree's root to tile 1's ACS array. It is listed
  in signoff/pending under check-clocks, and sign-off's own clock checks
  pass. One attempt was made (a tighter skew bound for the tree builder,
  which built the same tree).
* In bist and shift the reorder macro's port B clock comes up to 0.093 ns
  after the mean of its registers, since the buffers that brought the port
  B registers in line also delay the macro's clock. Sign-off timing of the
  BIST paths passes.
* Three mutants of the all draw survive: the endless stream's byte limit at
  2^31 - 1, which no bench run reaches, the subset metrics' reset and one
  ACS row's reset bypass. Each has a property proof on the RTL, not an
  equivalence proof, and the proofs are not in the repository.
* The east side drives ten outputs with two IOVDD and two IOVSS pads; no
  simultaneous-switching figure has been made.
