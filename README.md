# Stratford-TCMD

Stratford-TCMD is a 64-state 4D-8PSK trellis-coded-modulation decoder chip for
telemetry ground receivers, in IHP SG13G2 with a 64-pad ring. It takes soft
channel symbols (5-bit I and Q) from a demodulator on a source-synchronous
link, decodes 2.0 to 2.75 bits per channel symbol with two block-wise Viterbi
tiles on overlapping 256-step blocks, and sends the decoded bytes on a second
source-synchronous link. An SPI port sets the rate and the stream length and
reads status, and a March C- BIST covers all 13 SRAMs. The core runs at
137.5 MHz.

![routed chip](runs/acs8_routed.png)

The routed chip of release 2.1.1, the ACS width 8 derivative with its spare
cells (run d4, built again by the release run r11 of commit 12710aa;
2,391.0 um die): tile 0 in the south and tile 1 mirrored in the north, each
with its ACS band (262.0 and 301.78 um high, the densest routing in red)
between the decision-bank strips and its symbol band next to the symbol
buffers, tile 0's bands running on east of the strips, the centre channel
with the input link's units at its west end and the reorder SRAM at its east
end, and the keep-out in the north-east corner. The 40 spare groups are
marked in runs/acs8_placed.png. Release 1.1's routed chip is
runs/layout_routed.png.

## Targets and results

Release 1.1 is the chip as first laid out; release 1.2.2 adds the input
symbol map (register 0x0F INPUT_MAP) by an ECO on release 1.1's routed
layout, with the core ring's TopMetal2 sides spaced for wide lines. Release
1.1's column comes from run r5: a clean checkout of commit fe29721 built
from an empty folder at 8 threads by one `make signoff
SIGNOFF_ARGS=--release`, which laid out release 1.1 (its final DEF came out
byte for byte as in runs r2 and r3) and ran the whole sign-off and the
project's own checks on it (release 1.1's figures are those of run r2,
runs/2026-12-24_clock_skew.rst). Release 1.2.2's column comes from run e1,
the ECO built again on that layout and signed off at the release bars, and
the release run r10 built it again from a clean checkout of commit 948a3a4
(runs/2026-12-27_ring_space.rst); its timing, power and IR figures are
release 1.2.1's of run r5 unchanged (runs/2026-12-25_release_1.2.1.rst). Release 2.1.1 is the ACS width 8
derivative (release 2.0, laid out from scratch on its own outline) laid out
again with spare cells and with the core ring's TopMetal2 sides spaced for
wide lines; its column comes from run d4
(runs/2026-12-27_acs8_ring_space.rst), the layout that the release run r11
builds again from a clean checkout. Release 2.0's column moved to the
release notes. The chip is one flat level, so the sign-off timing is the
flat timing.

| target | specification | release 1.1 (run r2, again in r3 and r5) | release 1.2.2 (run e1) | release 2.1.1 (run d4) | check |
|---|---|---|---|---|---|
| setup, core clock 7.2727 ns | met at the slow corner (1.08 V, 125 C, max RC) with 5% OCV and 3% uncertainty, in func, bist and shift | +0.103 ns slow in func and bist, +3.18 ns in shift; +1.67 ns fast | +0.103 ns slow in func and bist, +3.18 ns in shift; +1.67 ns fast | +0.042 ns slow in func and bist, +3.20 ns in shift; +1.68 ns fast | signoff slack, 69 items |
| hold | met at every corner and mode | +0.078 ns (fast, every mode), +0.250 ns slow | +0.078 ns (fast, every mode), +0.250 ns slow | +0.058 ns (fast, every mode), +0.218 ns slow | signoff slack |
| throughput | 7.5 core cycles per 4D symbol at ACS_WIDTH 8, scaling with the width (15 at width 4) | 13.05 cycles at ACS_WIDTH 4 (bench run test=virus) | 13.05 cycles | 7.191 cycles at ACS_WIDTH 8 against the goal of 7.5 (bench run test=virus), which the project's simulator now reads too | signoff goals |
| die area | 5,477,000 um2, the outline of 52% utilization | 5,476,536 um2 (2,340.2 um square, 1,620.2 um core) | the same outline | 5,716,881 um2 (2,391.0 um square, 1,671.0 um core), against its own goal of 5,717,000 um2, as release 2.0 | signoff goals, frozen |
| instances | about 30,000 | 31,954 cells at synthesis, 41,888 placed without fill | 31,928 at the ECO's resynthesis, 41,937 placed | 40,300 cells at synthesis (sign-off's size check, as release 2.0), 51,776 placed without fill, 720 of them spare cells | signoff size |
| utilization | 52% of the core less SRAMs, halos and keep-out, with 1.5 points for repair and hold cells | 52.3% (718,541 um2 of cells in 1,373,445 um2) | 52.4% (719,108 um2) | 53.7% with the spares (828,711 um2 of cells in 1,543,992 um2), 53.1% without them: over by 0.2 points, listed in signoff/pending | make check-utilization |
| core insertion delay, skew | 3.5 ns, 0.6 ns | 2.50 ns; skew 0.500 ns slow in every mode (0.294 ns typical, 0.174 ns fast) | 2.50 ns; skew 0.500 ns slow in func and bist, 0.501 ns in shift (0.295 ns typical, 0.175 ns fast) | 2.46 ns; skew 0.553 ns slow in every mode (0.322 ns typical, 0.328 ns in shift; 0.175 ns fast) | make check-clocks, every mode and corner |
| link port registers | within 300 ps of their mean | within 57 ps slow, 25 ps fast | within 56 ps slow, 25 ps fast | within 87 ps slow, 36 ps fast | make check-clocks, signoff clocks |
| static IR drop | 2% per rail at 1.25 times the virus power (1.6% at it), 1.5% at clock cells | at 1.25 times: 4.95 mV (0.41%) on VDD, 3.64 mV (0.30%) on VSS, 4.95 mV at the worst clock buffer; at the virus power 3.53 mV on VDD and 42.2 mW | at 1.25 times: 4.95 mV (0.41%) on VDD, 3.64 mV (0.30%) on VSS, 4.95 mV at the worst clock buffer; at the virus power 3.53 mV on VDD and 42.3 mW | at 1.25 times: 5.94 mV (0.50%) on VDD, 4.48 mV (0.37%) on VSS, 5.94 mV at the worst clock buffer; at the virus power 3.93 mV on VDD and 52.1 mW | signoff ir, make ir-maps, make check-clock-ir |
| DRC, LVS | kit decks clean | 0 markers (873 markers of a recommended bond-pad rule inside the pad cells are not counted; the kit's extra rules are not run above 10,000 cells), LVS 25 of 25 items; the core ring's TopMetal2 gap breaks the kit's rule TM2.bR, which sign-off's deck does not report (release notes, Known issues) | 0 markers (the same 873 pad-cell markers not counted, extra rules not run), LVS 25 of 25 items; the ring gap mended, make check-wide-space finds no pair | 0 markers (the same 873 pad-cell markers not counted, extra rules not run), LVS 24 of 24 items; the ring's TopMetal2 sides 5.0 um apart, make check-wide-space finds no pair | signoff drc, lvs; make check-wide-space |
| bench, coverage | all runs pass on the RTL and on both netlists; 90% lines and branches | 12 of 12 runs; gatesim 24 of 24; 99.7% of lines, 99.4% of branches | 17 of 17 runs of the patched bench (test=input_map among them); gatesim 24 of 24; 99.7% of lines, 99.4% of branches | 17 of 17 runs of release 1.2.1's bench; gatesim 24 of 24; 99.7% of lines, 99.4% of branches | signoff bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 18 of 20 | 27 of 30 (90%), 18 of 20, on the patched RTL | 28 of 30 (93%), 18 of 20 (90%), on the derivative's patched RTL | signoff mutants |
| scan | three chains, every bit through | 1,943 flip-flops a chain, shift passes with rst_n high and low | 1,943, 1,943 and 1,945 flip-flops (the ECO's chain list), shift passes with rst_n high and low | 2,041 flip-flops in each of three chains, 40 spare scan flip-flops in none, shift passes with rst_n high and low | make check-scan |
| four-state start | no control output unknown after reset | passes | passes | passes | make xcheck |
| equivalence | the final netlist equals the synthesized one and the RTL | passes | passes against the resynthesized patched RTL | passes against the derivative's patched RTL, spares in the netlist | signoff equiv, rtl |
| ECO size | the ECO's own goals, derived from the patch (specification, section ECO 1) | | 53 cells added against 120, 135 nets rerouted against 250 (met); 4 removed, 8 sized in place, none moved | signoff frozen, goals |

## State

Release 1.1 is not signed off, because its core ring breaks the kit's rule
TM2.bR (release notes, Known issues, tcm_chip:drc:rule/TM2.bR): the two
10 um TopMetal2 lines of the south and north sides are 3.00 um apart against
5.0 um, and make check-wide-space fails on its layout with those two pairs.
Sign-off's deck does not report that rule: in run r5 the layout ended
SIGNOFF PASS at the release bars (30 checks passed; lock, frozen, levels and
faults not applicable, the lock because the limits' source folder is not
beside a clean checkout), and every project check of that run passed on it,
as in runs r2 and r3. Release 1.1's layout is ECO 1's frozen base and is not
built again; release 1.2.2 is that layout with ECO 1's change and the ring
mended.

Release 1.2.2 is signed off: in run e1 the ECO's layout ended SIGNOFF PASS
at the release bars (32 checks passed; levels and faults not applicable;
31 in the release run r10, where the lock is not applicable),
with frozen (ports, pins, pin order, outline and the placement of every
start cell kept), equivalence with the resynthesized patched RTL and the
ECO's own size goals: 53 cells added against 120 and 135 nets rerouted
against 250. Every project check passed on the ECO's layout in the same
run (clocks, clock-buffer IR drop, IR maps, hand-off read-back, pinout,
four-state start, utilization and floorplan, scan shift through the ECO's
chain list, wide TopMetal2 space), each with its bad-input test. Release
1.2.2 is release 1.2.1 with the ring's outer TopMetal2 line on the south
and north sides moved 2.0 um out, so that the ring meets TM2.bR; release
1.2.1, which broke it, and release 1.2 (run r3, which missed both size
goals) are replaced. Nothing of release 1.1 or 1.2.2 stands in
signoff/pending.

Since the flow's settings file became a make variable for the derivative
and the flow gained the derivative's placement, clock, spare and repair
settings, runs r6 to r9 (clean checkouts of 63dba33, c21056b, df62184 and
5834e67, one `make signoff SIGNOFF_ARGS=--release` each, r7 to r9 with all
three layouts) gave release 1.1's and ECO 1's final DEFs byte for byte (sha256 578b74bf... and
58e572af..., release 1.2.1) and SIGNOFF PASS for both at the release bars.
Run r11 (a clean checkout of 12710aa, all three layouts, 133 minutes) gave
release 1.1's and release 1.2.2's final DEFs byte for byte again, release
2.1.1's as in run d4 (sha256 af5b8809...), and SIGNOFF PASS at all three
levels; its make ended with exit 2 on the wide TopMetal2 space of release
1.1 (known issue) and on release 2.1.1's utilization, with every other
project check passed.

Release 2.0, the ACS width 8 derivative (tcm_chip_acs8), is not signed
off, because its core ring breaks TM2.bR: the same power grid script draws it
with the same ring settings on the same outline as release 2.1's, whose
TopMetal2 lines are 3.00 um apart (release notes, Known issues,
tcm_chip_acs8:drc:rule/TM2.bR). Its layout ended SIGNOFF PASS in run r8
(runs/2026-12-25_release_2.0.rst). It is rebuilt from its release commit
df62184 with `make acs8-signoff`; its figures are in the release notes.

Release 2.1.1 is not signed off, because its layout misses the utilization
target (below). It is release 2.1 laid out again with the core ring's
TopMetal2 sides 5.0 um apart: the derivative's settings give the ring a
spacing for each layer, 3.0 um on TopMetal1 and 5.0 um on TopMetal2, so the
ring meets TM2.bR and make check-wide-space finds no pair on its layout.
Release 2.1, whose ring broke TM2.bR (release notes, Known issues), is
replaced. Release 2.1 was release 2.0 laid out again with 40 groups of spare
cells for metal-only changes (720 cells, 8,927 um2; handoff/acs8/spares.rst),
on the same outline, RTL and shared constraints. The count follows from ECO
1's patch mapped onto the spare kinds (five groups a change), as the
specification's section Release 2.1 derives. The derivative's own
constraints set the SRAM BIST enables' constants where their nets start, so
port B's compare term needs no crossing listing, and B_BIST_EN's register
meets hold in shift (+0.178 ns fast and +0.521 ns slow on release 2.1's
layout). The project's simulator reads the virus run's throughput as
sign-off does (7.191). The clock tree script sizes weak trunk cells above
late registers, keeps the gated-group balance to nearby nets, and the
global-route and ECO repairs of the derivative change the failing paths'
cells alone. Run d4 (the derivative's build at commit f31f48f,
runs/2026-12-27_acs8_ring_space.rst) is the release layout: with its record
row renewed, `make acs8-signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS
for tcm_chip_acs8 (31 checks passed; frozen, levels and faults not
applicable; setup +0.042 ns, hold +0.058 ns, 52.15 mW, 5.94 mV at 1.25 times
the virus power), and every project check passed on its layout, each with
its bad-input test, but the utilization; the release run r11 built it again
byte for byte from a clean checkout and gave SIGNOFF PASS for it (30
passed, the lock not applicable there). Open: utilization is 53.7% with the
spares against 52% and 1.5 points (53.1% without them), listed as
acs8:utilization in signoff/pending after three attempts; the first ACS
cycle is still the worst core path; the core skew is 0.553 ns against 0.6;
release 1.1's open items stand.

The lock check passes in the working checkout for all three configurations.
The RTL of release 1.1 is frozen at commit c89ae8b; release 1.2.2's RTL and
bench changes are the patches in eco/eco1, and the derivative's are the
patches in acs8/ after them. The releases and their open items are described
in the release notes (doc/release.rst).

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, Verilator, Yosys and Python 3.11 with NumPy. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which step each runs are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command, in two lanes of 7 threads: function checks of the RTL and bench (release 1.1: lock, design, bench, coverage, mutants; ECO 1: lock, design, bench; the ACS width 8 derivative: lock, design, bench, coverage, mutants), the unit benches, the flow through global placement with its checks, equivalence of the placed netlist and the early sign-off run for release 1.1 and for the derivative; 13.7 minutes (824 s) alone on the 15-core build machine (.ci/run with an empty HOME in a clean clone, at commit 5672135) |
| `make unit` | the unit benches in tests/unit of the memories with their clocks and resets, of the top-level units and of the decoder tile at ACS_WIDTH 8 and 4, about two minutes on four threads |
| `make model` | regenerates tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan flops and global placement into build/flow |
| `make signoff` | the whole chip from a clean checkout to GDS, the ECO 1 layout and the ACS width 8 derivative's layout, then for each `signoff run` (signoff/tcm_chip.toml, signoff/tcm_chip_eco1.toml, signoff/tcm_chip_acs8.toml) and the project's own checks (clocks, clock-buffer IR drop, IR maps, hand-off views, four-state start, utilization, scan shift, wide TopMetal2 space), each with its bad-input test; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `SIGNOFF_ARGS=--release` applies the release bars |
| `make eco1-signoff` | ECO 1 alone: the patched copy of the RTL and bench (`make eco1-src`), its resynthesis, the changed cones resynthesised against release 1.1's routed timing and the ECO stage on that database in build/eco1 with the core ring's TopMetal2 spacing (`make eco1`), its GDS and hand-off views (`make eco1-handoff`), sign-off and the project's checks on it; `make eco1-image` draws the ECO's cells, `make eco1-nets` sorts its rerouted nets, `make eco1-faults` runs the faults planted in its logic (outside CI) |
| `make acs8-signoff` | the ACS width 8 derivative alone (release 2.1.1): the patched copy of the RTL and bench (`make acs8-src`: release 1.1's rtl/ and tb/ with ECO 1's patches and the patches in acs8/), release 1.1's flow on acs8/settings.tcl in build/acs8 (`make acs8-place`, `make acs8-backend`, `make acs8-handoff`), sign-off of tcm_chip_acs8 and the project's checks on its layout; `make acs8-ci` is its part of CI, `make acs8-image` draws the placed and routed layout, `make acs8-handoff-copy` copies its LEF, Liberty, pinout and spare list to handoff/acs8, `make acs8-record` its pictures and IR maps to runs/, `make acs8-spares` lists and checks its spare cells, `make acs8-spare-map` maps ECO 1's patch onto the spare kinds, and `make acs8-faults` runs the faults planted in its RTL (outside CI) |
| `make mutant-proofs` | property proofs of the mutants that survive sign-off's draw (tests/formal, outside CI, 600 s a proof) |
| `make handoff` | the hand-off views in build/flow/handoff: GDS with seal ring and fill, netlist with and without physical cells, SPEF at slow, typical and fast extraction, the SDC of each mode, LEF abstract, Liberty timing models at slow, typical and fast, and doc/pinout.rst checked against the layout; `make check-handoff` reads them back |
| `make ir-maps` | static IR drop of both rails at 1.25 times the virus power from sign-off's instance power, maps and worst instances, and the check against 2% and 1.5% at clock cells |
| `make handoff-copy`, `make eco1-handoff-copy`, `make pinout`, `make ir-maps-record` | copy the LEF and Liberty views to handoff/ (release 1.2.2: handoff/eco1/), the pinout table to doc/, and the IR maps to runs/, for a commit after the final layout changes |

Sign-off's DRC runs the kit's deck, whose check of rule TM2.bR (5.0 um
beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um)
passes two wide lines that face each other 3 um apart. `make
check-wide-space` (scripts/check_wide_space.py) stands in for that rule on
each final GDS, in the project's checks after sign-off; `make
check-wide-space-test` adds two such lines below the die and requires it to
fail.

`build/` is a scratch folder (a link to a cache folder on the build machine
is fine); every result is rebuilt from committed files.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f lists it in order |
| tb/ | chip-level testbench and its SRAM models |
| model/ | bit-exact reference model and the generator of tests/cases |
| tests/ | test vectors (tests/cases) and unit benches (tests/unit) |
| constraints/ | SDC for the modes func, bist and shift, and the derivative's own additions |
| flow/ | floorplan, power grid, placement, scan, clock and ECO scripts |
| tools/ | everything specific to the synthesis and layout tools |
| scripts/ | the project's own checks |
| eco/ | ECO 1: RTL and bench patches, the patched copy's design description, its test vectors and make rules |
| acs8/ | releases 2.0, 2.1 and 2.1.1, the ACS width 8 derivative: its RTL patches, layout settings, design description, planted faults and make rules |
| signoff/ | sign-off configurations of the releases and the derivative, locked limits, open items |
| doc/ | specification, interface, integration notes, design review, pinout |
| runs/ | table of runs and a record of each run that decided something |
