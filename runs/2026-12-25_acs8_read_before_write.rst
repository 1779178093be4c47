Planted read-before-write fault in the ACS width 8 derivative
=============================================================

At ACS_WIDTH 8 a step is eight cycles, and group 0 of a step reads, in its
second cycle, the metric that the step's last group writes at the end of
group 0's first cycle. tcm_acs carries two immediate assertions over tag
registers that feed nothing (read_before_write_early for the seven
predecessors read in the first cycle, read_before_write_late for the eighth).
Synthesis drops them, so they act only in RTL runs, and the netlists are held
to that RTL by equivalence. This record shows the chip-level bench at width 8
stopping on them when the schedule reads a metric before it is written.

The run recorded here is ``make acs8-faults`` at commit 43d054d on
2026-12-25 at 10:30 UTC, with THREADS=2, beside a layout run of the
derivative. It took 6 s in all.

How the target works
--------------------

Each patch in acs8/faults goes into a copy of its own of the derivative's
RTL and bench (build/acs8/faults/NAME, from build/acs8/src after ECO 1's
patches and acs8/width.patch), applied with no fuzz. Its line ``Bench run:``
names the bench run and its line ``Stops at:`` the assertion that must stop
it. The run is the bench as the derivative's design description gives it,
with the kit's cell and pad models, on the project's simulator
(``bench_sim_first_error`` in tools/tools.mk), ended by its first error, as
a failed assertion ends sign-off's bench runs. A fault counts as caught only
when the run exits nonzero, its log names the assertion in a u_acs instance,
and the bench has printed neither ``BENCH PASS`` nor ``BENCH FAIL``, that is,
the run stopped on the assertion before the bench's own checks judged any
output. A run that passes, fails on the bench's verdict, stops elsewhere, a
patch that does not apply, a compile error, a missing simulator and a run
still going after 300 s all leave the fault not caught, and the target fails.
Every run that a fault names is also run once on the unfaulted copy, where it
must pass with no assertion message.

The fault
---------

reversed_b_step (acs8/faults/reversed_b_step.patch) issues the groups of
every B step in reverse order, 7 down to 0, in tcm_tile_ctrl. Group g of a
B step writes row g, and group 0 of the following A step reads column 0, so
state (0, 0) is read in the first cycle of that group while group 0 of the
B step, now the last, writes it only at the end of that cycle.

=================  ============  ===========================  ===========  =======
fault              bench run     assertion                    outcome      verdict
=================  ============  ===========================  ===========  =======
no fault           test=virus    (none)                       passed       passes
reversed_b_step    test=virus    read_before_write_early      stopped      caught
=================  ============  ===========================  ===========  =======

The faulted run ended at 1,706.8 ns of simulated time, in the first A step
after the first B step of tile 0's first block, on read_before_write_early in
u_core.u_tile0.u_acs. Run without the first-error stop (the plain
``bench_sim``), the same copy reported the assertions of both tiles and then
failed on the bench's own output check, with 20 errors at the sink.

The check seen to fail
----------------------

The target was run twice more on bad inputs, each of which it must fail
(exit 2 from make both times). The first run had two bad patches beside the
fault, and ended with 1 of 3 caught, FAIL:

* a no-op patch (a comment changed): the run passed, so the no-op was not
  caught;
* the fault's patch naming read_before_write_late: the run stopped on the
  early assertion, not the named one, so it was not caught.

The second run had the fault alone, with

* the simulator replaced by a missing program (tools/tools.mk's simulator
  variable set on make's command line to a path that does not exist):
  the reference run and the fault did not run (exit 127), 0 of 1 caught and
  no reference passed, FAIL.

What this does not show
-----------------------

* The faults run on the project's simulator only. Sign-off's bench runs the
  same assertions (they are in the RTL), but sign-off's mutant draw does not
  target the schedule in this way, and no faulted copy is run by sign-off.
* Only one fault is planted. By the tags' logic, a fault that drops a
  group's write altogether would be seen by the same assertions; no such
  fault was planted or run.
* The assertions do not act on netlists. There the equivalence of each
  layout stage with the RTL stands in.
