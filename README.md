# Stratford-TCMD

Stratford-TCMD is a 64-state 4D-8PSK trellis-coded-modulation decoder chip for
telemetry ground receivers, in IHP SG13G2 with a 64-pad ring. It takes soft
channel symbols (5-bit I and Q) from a demodulator on a source-synchronous
link, decodes 2.0 to 2.75 bits per channel symbol with two block-wise Viterbi
tiles on overlapping 256-step blocks, and sends the decoded bytes on a second
source-synchronous link. An SPI port sets the rate and the stream length and
reads status, and a March C- BIST covers all 13 SRAMs. The core runs at
137.5 MHz.

![placed chip](runs/layout_placed.png)

The placed chip at commit 844ff0f: tile 0 in the south, tile 1 mirrored in
the north, the centre channel with the reorder SRAM at its east end, and the
keep-out in the north-east corner.

## Targets and results

Figures come from the run and commit named in each row; runs/ holds the
records. The chip is one flat level, so the sign-off timing is the flat
timing.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, core clock 7.2727 ns | met at the slow corner (1.08 V, 125 C) with 5% OCV and 3% uncertainty, in func, bist and shift | placement: +0.535 ns func and bist, +2.55 ns shift; a trial route ended 0.113 ns short after its ECO | placement 24-Dec 02:40 at 51b882f; the trial route is recorded in runs/ |
| hold | 50 ps at the fast corner | clock-tree stage: met in func, bist and shift at both corners in the trial | trial, not signed off |
| throughput | 7.5 core cycles per 4D symbol at ACS_WIDTH 8, scaling with the width (15 at width 4) | 13.05 cycles at ACS_WIDTH 4 (bench run test=virus) | signoff bench, every commit since 5d56c84 |
| instances | about 30,000 | 31,825 cells at synthesis with pads and macros (ACS_WIDTH 4) | runs/2026-12-23_first_synthesis.rst |
| utilization | 52% of the core less SRAMs, halos and keep-out | 44.9% at placement on a 1,650 um core (outline not yet fixed) | runs/2026-12-24_placement_timing.rst |
| core insertion delay, skew | 3.5 ns, 0.6 ns | 2.00 to 2.56 ns, skew 0.563 ns at the slow corner (trial route) | trial, not signed off |
| link port registers | within 300 ps of their mean | 240 ps slow, 101 ps fast (trial route) | trial, not signed off |
| static IR drop | 2% per rail at 1.25 x virus power, 1.5% at clock buffers | not run yet | |
| bench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs pass; 99.7% lines, 99.4% branches | signoff function checks |
| mutants | 85% of 30, 70% of 20 in control logic | 25 of 30 (83%), 18 of 20 | CI run of commit 51b882f; listed in signoff/pending |

## State

Not signed off. The RTL, bench, model, constraints and the flow through
placement are complete at full size, and CI runs them. The stages after
placement (stitch, clock trees, routing, ECO, GDS, hand-off views and the
project's own checks) exist, but no whole sign-off run has been made yet:
`make signoff` stops at the gate before detailed routing, because global
route still reads setup about 1.9 ns short at the slow corner on the tiles'
reset recovery paths. What is open stands in signoff/pending with its
figure.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, Verilator, Yosys and Python 3.11 with NumPy. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which step each runs are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of the RTL and bench, the flow through global placement with its checks, equivalence of the placed netlist, the early sign-off run |
| `make model` | regenerates tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan flops and global placement into build/flow |
| `make signoff` | the whole chip from a clean checkout to GDS, then `signoff run signoff/tcm_chip.toml` |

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
