# Stratford-TCMD

Stratford-TCMD is a 64-state 4D-8PSK trellis-coded-modulation decoder chip for
telemetry ground receivers, in IHP SG13G2 with a 64-pad ring. It takes soft
channel symbols (5-bit I and Q) from a demodulator on a source-synchronous
link, decodes 2.0 to 2.75 bits per channel symbol with two block-wise Viterbi
tiles on overlapping 256-step blocks, and sends the decoded bytes on a second
source-synchronous link. An SPI port sets the rate and the stream length and
reads status, and a March C- BIST covers all 13 SRAMs. The core runs at
137.5 MHz.

![routed chip](runs/layout_routed.png)

The routed chip (run r2, the release build of commit 2c731d9): tile 0 in the
south and tile 1 mirrored in the north, each with its ACS band between the
decision-bank strips and its symbol band next to the symbol buffers, tile
0's bands running on east of the strips, the centre channel with the input
link's units at its west end and the reorder SRAM at its east end, and the
keep-out in the north-east corner.

## Targets and results

Figures come from run r2: a clean checkout of commit 2c731d9 built from
synthesis to GDS, sign-off figures recorded by `signoff run --record` on
that build, and the whole sign-off run with `--release` and the project's
own checks by `make signoff SIGNOFF_ARGS=--release` on the same build, with
the Liberty views of commit d9d2aa6 (runs/2026-12-24_clock_skew.rst). The
chip is one flat level, so the sign-off timing is the flat timing.

| target | specification | measured | check |
|---|---|---|---|
| setup, core clock 7.2727 ns | met at the slow corner (1.08 V, 125 C, max RC) with 5% OCV and 3% uncertainty, in func, bist and shift | +0.103 ns at the slow corner in func and bist, +3.18 ns in shift; +1.67 ns fast | signoff slack, 69 items |
| hold | met at every corner and mode | +0.078 ns (fast corner, every mode), +0.250 ns slow | signoff slack |
| throughput | 7.5 core cycles per 4D symbol at ACS_WIDTH 8, scaling with the width (15 at width 4) | 13.05 cycles at ACS_WIDTH 4 (bench run test=virus) | signoff goals |
| die area | 5,477,000 um2, the outline of 52% utilization | 5,476,536 um2 (2,340.2 um square, 1,620.2 um core) | signoff goals |
| instances | about 30,000 | 31,954 cells at synthesis, 41,888 placed without fill (pads, macros, tree, repair and antenna cells included) | signoff size |
| utilization | 52% of the core less SRAMs, halos and keep-out, with 1.5 points for repair and hold cells | 52.3% (718,541 um2 of cells in 1,373,445 um2) | make check-utilization |
| core insertion delay, skew | 3.5 ns, 0.6 ns | 2.50 ns; skew 0.500 ns at the slow corner in every mode (0.294 ns typical, 0.174 ns fast) | make check-clocks, every mode and corner |
| link port registers | within 300 ps of their mean | within 57 ps slow, 25 ps fast | make check-clocks, signoff clocks |
| static IR drop | 2% per rail at 1.25 times the virus power (1.6% at it), 1.5% at clock cells | at 1.25 times: 4.95 mV (0.41%) on VDD, 3.64 mV (0.30%) on VSS, 4.95 mV at the worst clock buffer; at the virus power 3.53 mV (0.29%) on VDD and 42.2 mW (typical corner) | signoff ir, make ir-maps, make check-clock-ir |
| DRC, LVS | kit decks clean | 0 markers (873 markers of a recommended bond-pad rule inside the pad cells are not counted; the kit's extra rules are not run above 10,000 cells), LVS 25 of 25 items | signoff drc, lvs |
| bench, coverage | all runs pass on the RTL and on both netlists; 90% lines and branches | 12 of 12 runs; gatesim 24 of 24; 99.7% of lines, 99.4% of branches | signoff bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 18 of 20 | signoff mutants |
| scan | three chains, every bit through | 1,943 flip-flops a chain, shift passes with rst_n high and low | make check-scan |
| four-state start | no control output unknown after reset | passes | make xcheck |

## State

Signed off: the release run r2 ended SIGNOFF PASS with the release bars (30
checks passed; lock, frozen, levels and faults not applicable), and every
project check passed on the same layout: clocks (core skew 0.500 ns at the
slow corner against 0.6 ns), the clock-buffer IR drop (3.53 mV against 14.4
mV), the IR maps, the hand-off read-back, the pinout table, the four-state
start, utilization, the floorplan and the scan shift. signoff/pending is
empty.

The RTL is frozen at commit c89ae8b; after the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Release 1.1 and its open items are described in doc/release.rst.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, Verilator, Yosys and Python 3.11 with NumPy. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which step each runs are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of the RTL and bench, the unit benches, the flow through global placement with its checks, equivalence of the placed netlist, the early sign-off run |
| `make unit` | the unit benches in tests/unit of the memories with their clocks and resets, of the top-level units and of the decoder tile at ACS_WIDTH 8 and 4, about two minutes on four threads |
| `make model` | regenerates tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan flops and global placement into build/flow |
| `make signoff` | the whole chip from a clean checkout to GDS, then `signoff run signoff/tcm_chip.toml` and the project's own checks (clocks, clock-buffer IR drop, IR maps, hand-off views, four-state start, utilization, scan shift), each with its bad-input test; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff` | the hand-off views in build/flow/handoff: GDS with seal ring and fill, netlist with and without physical cells, SPEF at slow, typical and fast extraction, the SDC of each mode, LEF abstract, Liberty timing models at slow, typical and fast, and doc/pinout.rst checked against the layout; `make check-handoff` reads them back |
| `make ir-maps` | static IR drop of both rails at 1.25 times the virus power from sign-off's instance power, maps and worst instances, and the check against 2% and 1.5% at clock cells |
| `make handoff-copy`, `make pinout`, `make ir-maps-record` | copy the LEF and Liberty views to handoff/, the pinout table to doc/, and the IR maps to runs/, for a commit after the final layout changes |

`build/` is a scratch folder (a link to a cache folder on the build machine
is fine); every result is rebuilt from committed files.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f lists it in order |
| tb/ | chip-level testbench and its SRAM models |
| model/ | bit-exact reference model and the generator of tests/cases |
| tests/ | test vectors (tests/cases) and unit benches (tests/unit) |
| constraints/ | SDC for the modes func, bist and shift |
| flow/ | floorplan, power grid, placement, scan, clock and ECO scripts |
| tools/ | everything specific to the synthesis and layout tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review, pinout |
| runs/ | table of runs and a record of each run that decided something |
