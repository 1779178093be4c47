Property proofs of the surviving mutants
========================================

Release 1.1's sign-off run r2 left five mutants alive, three of the all draw
and two of the control draw, on the frozen RTL of commit c89ae8b:

====  =======  ==================================================================
#     draw     mutant
====  =======  ==================================================================
7     all      u_core.u_link_tx.endless stuck at 0 (rtl/tcm_link_tx.sv:45)
9     all      u_core.u_tile0.u_bmu.branch_metric is never reset (rtl/tcm_bmu.sv:226)
23    all      test_mode stuck at 1 at pin S of u_core.u_tile1.u_acs.g_row[0].u_row_rst.u_bypass
91    control  load_accept stuck at 1 in 'load_accept && load_last' (rtl/tcm_tile_ctrl.sv:228)
103   control  u_core.u_tile1.u_symbuf0.read stuck at 1 (rtl/sram_sp_256x48.sv:89)
====  =======  ==================================================================

For each we wrote a property that a rule of the specification or the
interface asks for, proved it on the smallest unit that holds it, and ran the
same property on a copy of the unit's file with the mutant applied, where it
has to fail. ``make mutant-proofs`` runs all of them (tests/formal, outside
CI). The run recorded here is that target at commit 15f0af1 on 2026-12-25
at 00:01 UTC, from an empty build/formal: SymbiYosys 0.68 with Yosys 0.69
(read_slang), ABC's pdr and Yices 2.7.0, four proofs at a time, each with a
wall-clock limit of 600 s. The whole run took 11 s, and every check ended as
expected.

How the proofs are set up
-------------------------

A harness in tests/formal instantiates the unit and leaves every input free
except for the assumptions listed below. The clocks are free inputs too
(multiclock mode), so the proofs hold for any clock timing, and every run
starts with the unit's reset low. Where a unit carries assertions of its own
that need its neighbours (the ACS array's read-before-write checks, the tile
control's load protocol), those are removed from the proof. For mutant 91
the load protocol becomes an assumption instead. tests/formal/prove.py
writes each mutant into build/formal/mutants from the release file, with
every edit matching exactly once, and runs the tasks of each .sby file. A
proof that ends without a verdict or runs into the limit is reported as
undecided and fails the target. Run by hand with ``--timeout 1``, the
driver reported all four proofs of mutant 9 as "undecided (time-out)" and
exited with 1. In the tables a step is one solver step, and an edge is a
rising edge of the unit's clock (the link clock for mutant 7).

Mutant 7: no end of an endless stream
-------------------------------------

The specification (Stream length) makes L = 0 an endless stream, and the
interface (Register details) keeps STREAM_DONE at 0 for one. The property
says that with LENGTH at 0 from the reset on, the link transmitter never
enters its end-of-stream state, never marks a byte as the stream's last, and
never raises stream_done. Rate, the reorder buffer's side (rd_active,
rd_avail, rd_slot, rd_data) and both clocks are free. It was proved on the
RTL as it stands (task exact) and again with the byte counter turned into a
free value in every cycle (task rtl), which covers every count the counter
can hold. The mutant ends the stream when the counter reaches 2^31 - 1, which
takes 2^31 - 1 bytes (21 s of output at one byte per link cycle), so no
bounded run can reach it. On the free-counter model it fails after 12 steps:
reset, then Read, Wait, Capture and Send with the counter at 2^31 - 1, and
Done at the sixth edge. The counter counts every byte from 0, so that state
is reached by the real mutant after 2^31 - 1 bytes of an endless stream. We
did not run that trace.

Mutant 9: the subset metrics' reset
-----------------------------------

The specification (Resets) has rst_n clear every flop and every pipeline
clear when the datapath starts. The property says that from a reset of the
subset-metric unit until its first metric write (metrics_enable and step_end
at a clock edge) the 16 subset metrics read 0, and the pair metrics and
far-point flags read 0 until the first symbol load. It was proved on tcm_bmu
in functional mode (scan_en 0). The mutant fails at the first step: during
the reset the metric register still holds its power-up value.

A second proof shows why no bench run saw the mutant. On the tile control
(ACS_WIDTH 4) the add-compare-select array never issues before a metric
write since the reset, because the pass starts two priming steps early. The
subset-metric unit writes its outputs on exactly that condition, and its
reset stage releases in the same cycle as the control's, which we take from
the tile's structure rather than prove. So the reset value of the metrics is
never used by the decoder. The check of that proof on a copy without the
priming steps (step starting at 0 instead of -2) fails after 10 steps, at
the fifth edge.

Mutant 23: the ACS row resets
-----------------------------

The specification (Modes and test) has the reset synchronizers bypassed by
rst_n only in test mode, and (Resets) has a domain leave reset two edges of
its clock after its reset rises. The property says that on tcm_acs at
ACS_WIDTH 4, with test_mode at 0, each of the eight row resets is low while
the array's reset is low and for the first two clock edges after it rises,
and high from then on. With test_mode at 1 each row reset equals the array's
reset. Both were proved. The copy applies the mutant to row 0 of the array,
through the test_mode pin of its reset stage, which drives only the S pin of
the bypass. It fails after 2 steps: row 0 leaves reset at the edge at which
the array's reset rises, two edges ahead of the other rows. The proof says
nothing about decoding, and none is expected. A block's first step writes
every metric long after the release, so the mutant is seen only in the reset
timing of row 0's 80 flops.

Mutant 91: a buffer is read only after its last word
----------------------------------------------------

The specification (Symbol buffers) has a tile load a block into a free
buffer and read a buffer in two passes between two loads and at no other
time. The property says that a symbol buffer is read at its pins only after
the word that carries load_last has been accepted into it since its block's
first word. The splitter's side is assumed as the tile control's own
load_protocol assertion states it: a word is offered only as a block start
into a ready tile or inside a block that is loading. load_last is free
otherwise, and so are start_valid, slot_free and the reslicer's inputs. The
proof is a k-induction of depth 6 with five invariants on the buffer states,
the decoding phase and the loading buffer. On the mutant, run without the
invariants, the property fails after 10 steps: one cycle after the reset
load_last is high with no word offered, the mutant marks buffer 0 full, and
the pass reads it at the fifth edge although nothing was written into it.

With load_last tied to load_valid, as the splitter's registers drive it, the
same property and invariants are proved on the mutant (task mutant_paired).
The mutant differs from the RTL only when load_last is high without a
transfer, which the splitter never does, so only a unit-level check can
catch it.

Mutant 103: the symbol buffer's read register
---------------------------------------------

The wrapper's read register loads the macro output on the edge after a read
and holds it until the next read returns, and the specification's reset rule
has it clear after rst_n. The property says that the wrapper's dout is 0
after a reset until a read returns, and afterwards holds the word that the
macro put out for the last read. The macro is modelled by
tests/formal/macro_256x48.sv: its output changes only at a clocked read, to
a free word, and is not reset, as in the bench's model. The harness keeps
functional mode (bist_en and scan_en at 0) and offers no access while the
wrapper's own reset stage holds it in reset. The property was proved on the
RTL. The mutant fails after 10 steps: the macro still shows a word from
before the reset, and the mutant's read register takes it at the fifth
edge with no read issued.

Checked only from the first returned read on, the property is proved on the
mutant as well (task mutant_after_read). The macro holds its output between
reads, so from then on the mutant only clocks the read register in every
cycle. No unit reads a symbol buffer's dout before a read of its own (the
subset metrics take it three cycles after the request), so the mutant has no
effect on decoding.

Results
-------

The target's summary (build/formal/summary.txt)::

    mutant  proof               task               expected  outcome                       time s steps edges  failed properties
    ----------------------------------------------------------------------------------------------------------------------------
    7       link_tx_endless     exact              proved    proved                           1.9
    7       link_tx_endless     rtl                proved    proved                           1.4
    7       link_tx_endless     mutant             failed    failed                           4.9    12     6  never_done never_last_byte
    9       bmu_reset           rtl                proved    proved                           5.8
    9       bmu_reset           mutant             failed    failed                           4.8     1     0  metrics_clear
    9       tile_ctrl_metrics   rtl                proved    proved                           1.1
    9       tile_ctrl_metrics   unprimed           failed    failed                           1.4    10     5  written_before_issue
    23      acs_row_reset       rtl                proved    proved                           1.5
    23      acs_row_reset       testmode           proved    proved                           1.7
    23      acs_row_reset       mutant             failed    failed                           2.0     2     1  rows_released_by_stage
    91      tile_ctrl_load      rtl                proved    proved                           1.4
    91      tile_ctrl_load      mutant             failed    failed                           1.7    10     5  buffer0_read_closed
    91      tile_ctrl_load      mutant_paired      proved    proved                           1.2
    103     symbol_buffer_read  rtl                proved    proved                           3.4
    103     symbol_buffer_read  mutant             failed    failed                           2.0    10     5  read_data_held
    103     symbol_buffer_read  mutant_after_read  proved    proved                           3.2
    mutant proofs: 16 passed, 0 failed

==========  ===================  ======================  ==================  ================================
mutant      unit                 on the RTL              on the mutant       effect on decoding
==========  ===================  ======================  ==================  ================================
7 (all)     tcm_link_tx          proved (pdr), 1.9 s     fails, 12 steps     stream ends after 2^31 - 1 bytes
9 (all)     tcm_bmu              proved (pdr), 5.8 s     fails, 1 step       none, metrics written first
23 (all)    tcm_acs              proved (pdr), 1.5 s     fails, 2 steps      none shown, reset timing only
91 (ctrl)   tcm_tile_ctrl        proved (k-ind.), 1.4 s  fails, 10 steps     none with the splitter's load_last
103 (ctrl)  sram_sp_256x48       proved (pdr), 3.4 s     fails, 10 steps     none, differs only before a read
==========  ===================  ======================  ==================  ================================

Every proof on the RTL is unbounded (pdr, or k-induction for mutant 91), and
every mutant is caught by its property.

What was not proved
-------------------

No proof failed or ended undecided. The first version of the proof for
mutant 91 watched the buffer writes at the pins and ran on pdr alone; it ran
for 30 minutes without a verdict and was stopped by hand, and the committed
proof with the invariants replaced it. The failure of mutant 7 after
2^31 - 1 bytes was shown on the free-counter model only, with the argument
above. The proofs hold for their units with free neighbours and do not
cover the tiles or the chip as a whole. Only ACS_WIDTH 4, the chip's width,
was proved. BIST mode was not covered for mutant 103, and test mode was
covered for mutant 23 alone. The mutants stay survivors in sign-off's count
(27 of 30, control 18 of 20), because these proofs are not part of the
sign-off run.
