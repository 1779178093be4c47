Planted faults in ECO 1's logic
===============================

Sign-off's mutant draw on tcm_chip_eco1 put no mutant into the input symbol
map or INPUT_MAP, so until now the bench's new checks had been seen to fail
only on faults planted by hand in a copy outside the repository. Faults of
that kind are now committed as eight patches in eco/eco1/faults, each applied on top of
the patched copy (build/eco1/src, after rtl.patch and bench.patch), and
``make eco1-faults`` runs them outside CI.

The run recorded here is that target at commit 1f084a8 on 2026-12-25 at
05:09 UTC, with THREADS=4, beside a sign-off run that held eight cores. It
took 46 s in all, and every fault was caught. The same eight patches had
given the same outcomes before the ECO's layout work (34 s from an empty
build/eco1, in a first run of the target).

How the target works
--------------------

Each patch goes into a copy of its own (build/eco1/faults/NAME), applied
with no fuzz, and its line ``Bench run:`` names the run that must catch it.
The run is the bench as sign-off's design description gives it (eco/eco1's
design.json), with the kit's cell and pad models, on the project's simulator
(``bench_sim`` in tools/tools.mk). A fault counts as caught only when the run
exits nonzero and the bench prints ``BENCH FAIL``. A run that passes, a patch
that does not apply, a compile error, a crash, a missing simulator and a run
still going after 300 s all leave the fault not caught, and the target fails.
Every run that a fault names is also run once on the unfaulted copy, where it
must pass, so that a bench that fails everything cannot make every fault look
caught.

Results
-------

The target's summary (build/eco1/faults/summary.txt), where s is the
wall-clock time of one run with its compile::

    fault                          bench run        outcome                  verdict        s
    no fault                       +test=input_map  passed                   passes         7
    no fault                       +test=registers  passed                   passes         3
    1_no_saturation                +test=input_map  failed                   caught         3
    2_negation_before_swap         +test=input_map  failed                   caught         5
    3_map_bits_exchanged           +test=input_map  failed                   caught         2
    4_first_symbol_unmapped        +test=input_map  failed                   caught         5
    5_written_outside_soft_reset   +test=registers  failed                   caught         2
    6_cleared_by_soft_reset        +test=input_map  failed                   caught         2
    7_cleared_by_bist              +test=input_map  failed                   caught         7
    8_kept_through_rst_n           +test=input_map  failed                   caught         8
    eco1-faults: 8 of 8 faults caught, 2 runs without a fault passed: PASS

==========================================  =========  ==================================================  =======
fault                                       bench run  first failing check                                 outcome
==========================================  =========  ==================================================  =======
1 negation without saturation               input_map  map2_noisy byte 5 is 20, expected 50                caught
2 negation before the swap                  input_map  map3_noisy byte 1 is 14, expected 10                caught
3 INPUT_MAP bits exchanged                  input_map  map1_noisy byte 0 is e8, expected a8                caught
4 first symbol unmapped after soft reset    input_map  map1_noisy byte 0 is 50, expected a8                caught
5 INPUT_MAP written outside the soft reset  registers  INPUT_MAP written outside soft reset: reads 01,     caught
                                                       expected 02
6 INPUT_MAP cleared by the soft reset       input_map  map1_clean, INPUT_MAP before the stream: reads 00,  caught
                                                       expected 01
7 INPUT_MAP cleared by BIST                 input_map  map3_clean, INPUT_MAP before the stream: reads 00,  caught
                                                       expected 03
8 INPUT_MAP not reset by rst_n              input_map  INPUT_MAP after rst_n: reads 03, expected 00        caught
==========================================  =========  ==================================================  =======

Each fault is a small edit of the patched RTL. Faults 1 to 4 are in
tcm_splitter. The fourth adds a copy of INPUT_MAP in the splitter that the
datapath reset clears and each pop loads, the kind of register that might be
added to shorten the long INPUT_MAP nets, so exactly the first symbol of a
stream goes through unmapped. Faults 5 to 8 are in tcm_regs. The sixth clears
INPUT_MAP when CTRL goes from running to soft reset, and the seventh when
BIST starts.

The first failing check of each fault (from its run.log) is the one we
expected. Without saturation the first case to fail is map2_noisy, because map 1 never negates. Negation before the swap
differs from the specification only with both bits set, so map3_noisy is the
first to fail. The second case of each map does not write INPUT_MAP again,
which is what catches fault 6, and map3_clean after the BIST run catches
fault 7. Fault 8 is caught at the end of the run, where rst_n must clear the
map and short_stream is then decoded with map 3 (byte 0 is dc, expected fc).

Before the target was committed, both runs were tried by hand on every fault.
input_map also catches fault 5 (INPUT_MAP written during the stream reads 02,
expected 01). registers catches fault 8 only because the register starts at
X in a four-state simulation (after rst_n it reads 0X), which a two-state
start may not show, so input_map is the run named for it. The other six
faults pass registers, as expected.

The target on bad input
-----------------------

These were run by hand and not committed:

=========================================  ====================================  ==================================
input                                      outcome                               target
=========================================  ====================================  ==================================
a patch that only rewords a comment        passed, not caught                    fails (8 of 10 faults caught)
a patch whose context is not in the copy   patch does not apply, not caught      fails (in the same run as above)
a patch that drops a semicolon             did not run (exit 1), not caught      run as that fault's rule alone
the simulator set to a missing path        did not run (exit 127) in every run   fails, both references too
the run limit set to 1 s                   did not run (time-out), not caught    run as that fault's rule alone
=========================================  ====================================  ==================================

What failed or went unchecked
-----------------------------

* No fault survived, so no bench check needed changing.
* The faults ran on the project's simulator in four states. Sign-off's own
  bench check, which builds the bench with Verilator, was not run on them,
  and the faults do not enter sign-off's mutant count.
* Each fault ran only on its named run. Apart from the hand runs of input_map
  and registers above, no other bench run was tried on the faults.
* The runs take the bench's default core_clk period (7.2727 ns), which is the
  one that sign-off passes as +period_ns.
* The faults are in the RTL alone. The ECO's edits of the routed netlist are
  held to the resynthesised RTL by sign-off's equivalence check, not by these
  runs.
