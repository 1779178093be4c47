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

The routed chip (run s9 of runs/2026-12-24_first_signoff.rst): tile 0 in
the south and tile 1 mirrored in the north, each with its ACS band between
the decision-bank strips and its symbol band next to the symbol buffers, the
centre channel with the input FIFO and splitter at its west end and the
reorder SRAM at its east end, and the keep-out in the north-east corner.

## Targets and results

Figures come from the first complete sign-off run (run s9, RTL frozen at
commit c89ae8b, flow of commit 0244fc5); runs/ holds the records. The chip
is one flat level, so the sign-off timing is the flat timing.

| target | specification | measured | check |
|---|---|---|---|
| setup, core clock 7.2727 ns | met at the slow corner (1.08 V, 125 C, max RC) with 5% OCV and 3% uncertainty, in func, bist and shift | +0.041 ns at the slow corner in func and bist, +2.93 ns in shift; +1.05 ns typical, +1.64 ns fast | signoff slack, 69 items |
| hold | met at every corner and mode | +0.070 ns (fast corner, func and bist), +0.146 ns typical, +0.248 ns slow | signoff slack |
| throughput | 7.5 core cycles per 4D symbol at ACS_WIDTH 8, scaling with the width (15 at width 4) | 13.05 cycles at ACS_WIDTH 4 (bench run test=virus) | signoff goals; the locked 7.5 is listed in signoff/pending |
| instances | about 30,000 | 31,954 cells at synthesis, 42,710 placed without fill (pads, macros, tree, repair and antenna cells included) | signoff size |
| utilization | 52% of the core less SRAMs, halos and keep-out | 48.9% (719,771 um2 of cells in 1,471,368 um2) on the 1,650 um core (the outline that 52% gives is in doc/spec.rst, RTL freeze) | make check-utilization |
| core insertion delay, skew | 3.5 ns, 0.6 ns | 2.49 ns and 0.436 ns at the slow corner in func (0.517 ns in shift, where the link and SPI registers join core_clk); the SRAMs lead their registers by 0.41 to 0.66 ns | make check-clocks, every mode and corner |
| link port registers | within 300 ps of their mean | within 82 ps slow, 24 ps fast | make check-clocks, signoff clocks |
| static IR drop | 1.6% per rail at the virus power (2% at 1.25 times it), 1.2% at clock buffers | 0.30% on VDD, 0.22% on VSS at 41.9 mW (typical corner); 3.57 mV (0.30%) at the worst clock buffer | signoff ir, make check-clock-ir |
| DRC, LVS | kit decks clean | 0 markers in 863 rules with density (873 markers of a recommended bond-pad rule inside the pad cells are not counted, see the record), LVS 25 of 25 items | signoff drc, lvs |
| bench, coverage | all runs pass on the RTL and on both netlists; 90% lines and branches | 12 of 12 runs; gatesim 24 of 24; 99.7% of lines, 99.4% of branches | signoff bench, gatesim, coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 24 of 30 (80%), 18 of 20 | signoff mutants; listed in signoff/pending |
| scan | three chains, every bit through | 1,943 flip-flops a chain, shift passes with rst_n high and low | make check-scan |
| four-state start | no control output unknown after reset | passes | make xcheck |

## State

Not signed off: the sign-off verdict is SIGNOFF OPEN (27 checks passed,
mutants and goals open), and the project's own checks pass. Two items stay
open in signoff/pending with their figures: the throughput goal, which the locked
limits state for ACS_WIDTH 8 where the first synthesis set 4, and the
mutants of the all draw (24 of 30, with the six survivors named). The RTL is
frozen at commit c89ae8b; after the freeze an RTL change needs a reason from
a report, a review or a failing test, written in its commit. The outline is
not yet fixed at 52% utilization (see doc/spec.rst, RTL freeze).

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
| `make signoff` | the whole chip from a clean checkout to GDS, then `signoff run signoff/tcm_chip.toml` and the project's own checks (clocks, clock-buffer IR drop, four-state start, utilization, scan shift), each with its bad-input test; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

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
