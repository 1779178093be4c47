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

## Targets and results

Figures come from the run and commit named in each row; runs/ holds the
records.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 7.2727 ns at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | see below | |
| throughput | 7.5 core cycles per 4D symbol at ACS_WIDTH 8, scaling with width | | |
| instances | about 30,000 | | |
| utilization | 52% of the core less SRAMs, halos and keep-out | | |
| core insertion delay, skew | 3.5 ns, 0.6 ns | not built yet | |
| static IR drop | 2% per rail at 1.25 x virus power, 1.5% at clock buffers | not run yet | |

## State

Not signed off. What is open stands in signoff/pending with its figure.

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
