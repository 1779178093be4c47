Stratford-TCMD design review
============================

The plan was reviewed before design work by engineers who had no part in it,
working concrete cases through it. This table keeps each fault that they
could show, with its severity, the fix now in the design and the test or run
that covers it. Entries 1 to 13 come from the review of the plan. Entries 14
to 17 come from a second reading of the plan and the requirements, 18 and 19
from the review of the first complete sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A tile writes its block backward, so a word pointer into the reorder
       buffer would jump from 0 to 61 when the block completes. A Gray
       pointer that moves by more than one can be sampled half-changed, and
       the link side then reads stale words.
     - high
     - Four fixed 64-word slots. A Gray count of finished slots steps by one
       per block, and a second one returns freed slots.
     - bench run ``test=jitter``, with the link clock off its nominal period
       and jittered so that the counts are sampled at every phase, compared
       with the model
   * - 2
     - At 2.25 and 2.75 bits per symbol a block is 49.5 or 60.5 words, so
       padding the last word would send 2 extra bytes every 198 or 242
       bytes.
     - high
     - The link side sends exactly 22b bytes from each slot.
     - bench run ``test=rates``, byte count and content per block against
       the model
   * - 3
     - Every group of a step takes one metric from every group of the step
       before. With a two-cycle ACS the first group of a step is read while
       the last group of the previous step is still being compared, so a
       plain pipeline stalls once per step (7.82 cycles per 4D symbol).
     - high
     - The late candidate (k = 7 in group 0) is added and compared in the
       second cycle from the metric register.
     - read-before-write assertions in the ACS array, run by the tile's unit
       bench at ACS_WIDTH 8 and 4 and by every chip-level run at the chosen
       width, and ``FIGURE cycles_per_symbol`` of ``test=virus``
   * - 4
     - link_in_ready timed against link_in_clk leaves 5.7 ns for the output
       pad (3.57 ns derated), the input pad and flop and a die-wide link
       tree of about 2 ns. Setup fails by 0.3 to 0.5 ns.
     - high
     - link_in_ready is an asynchronous level. It falls with 16 of 32 FIFO
       entries free, the demodulator stops within 8 link cycles, and
       set_max_delay bounds it.
     - bench run ``test=flow`` with the source stopping 8 cycles late;
       sign-off timing with no port path on link_in_ready
   * - 5
     - Port B of the two-port macro stays on link_clk in BIST, while its
       BIST clock would be core_clk. The Liberty times B_DOUT from B_CLK
       only, so the BIST read is sampled on the wrong clock.
     - high
     - A glitch-free clock mux drives both B_CLK and B_BIST_CLK and selects
       core_clk while port B is tested. Its select is set by case analysis
       in each mode.
     - bench run ``test=bist`` on the RTL and, in sign-off's gatesim, on the
       synthesized and routed netlists from random and all-ones starts;
       sign-off crossings and bist-mode timing through B_DOUT on the routed
       layout (all pass in the first complete sign-off run)
   * - 6
     - BIST started during traffic changes BIST_EN while memory enables are
       high, and the March overwrites live symbols and decisions.
     - medium
     - Starting BIST asserts the datapath soft reset for the whole run.
       Memory enables are low around every BIST enable change. The datapath
       stays in reset until the host releases it.
     - bench run ``test=bist`` starting BIST mid-stream, then decoding a new
       stream
   * - 7
     - A flush written over SPI cannot be ordered against symbols still in
       the input FIFO or held back by flow control, so a block closes early
       and padding goes out as data.
     - high
     - The host writes the stream length. The splitter closes the stream
       after exactly that count and pads it, and the link side sends
       ceil(N b / 8) bytes.
     - bench run ``test=length`` (odd and boundary lengths) against the
       model
   * - 8
     - A link soft reset alone empties the FIFOs, but the splitter keeps a
       partial 4D symbol and the block count, so later symbols are
       misaligned.
     - medium
     - One datapath soft reset covers both domains, and the datapath is in
       reset while either part is.
     - bench run ``test=reset_sweep``, soft reset swept over the cycles of a
       FIFO transfer and of the first slot-count crossing, then a new stream
   * - 9
     - rst_n released during an SPI frame lets the bit counter start
       mid-frame, so a shifted address or a spurious write can follow.
     - medium
     - After rst_n the SPI front end stays in reset until spi_cs_n has been
       high.
     - bench run ``test=spi_reset``, rst_n released at each spi_sck edge of
       a read and a write frame
   * - 10
     - At ACS_WIDTH 4 the chip needs about 12.9 cycles per 4D symbol, and a
       goal locked at 7.5 would fail.
     - high
     - The throughput goal scales with the width set by the first
       synthesis. That synthesis set ACS_WIDTH to 4, so the goal is 15
       cycles; the locked limit still states 7.5 and is listed as open.
     - ``FIGURE cycles_per_symbol`` of ``test=virus`` (13.05 at width 4) and
       the sign-off goal check
   * - 11
     - Every SRAM input needs hold time (A_DIN about 1.08 ns at the slow
       corner) against a register's 0.33 ns clock-to-output, so each pin
       needs about two delay cells, 40,000 to 80,000 um2 that the area
       estimate left out.
     - medium
     - Hold cells are in the area budget, bit masks are tied high, BIST data
       comes from shared nets, and the macros are clocked about 0.5 ns ahead
       of their registers.
     - hold report at placement on the SRAM pins (-0.66 to -0.73 ns before
       the tree); after routing and the ECO, 857 hold cells (9,448 um2) with
       the SRAMs clocked 0.41 to 0.66 ns ahead, and hold met at every corner
       in sign-off; utilization 48.9% (first complete sign-off run)
   * - 12
     - The reorder SRAM with halos takes 157 of a 160 um centre channel and
       leaves no row for its registers, hold cells and the link
       transmitter.
     - medium
     - The channel is 220 um, with a 60 um cell band on the macro's pin
       side.
     - CI floorplan and global placement, congestion in the channel
   * - 13
     - TopMetal1 was drawn horizontal, but the kit's technology LEF gives
       TopMetal1 vertical and TopMetal2 horizontal.
     - medium
     - TopMetal1 straps are vertical and TopMetal2 straps horizontal.
     - power grid stage with check_power_grid (passes on VDD and VSS);
       sign-off's static IR drop at the virus workload and the project's
       clock-buffer check (first complete sign-off run)
   * - 14
     - The soft reset held during BIST would also clear the wrappers' fail
       flags, so a macro with a stuck bit reads as passing.
     - high
     - The flags are reset only by rst_n and at BIST start.
     - bench runs ``test=bist_fault`` with a stuck bit in a tile decision
       bank and in the reorder macro, the flag read while the datapath is
       still in soft reset
   * - 15
     - After rst_n the chip would accept symbols at the default rate before
       the host could write rate and length, and a stream's head would be
       lost.
     - high
     - CTRL.SOFT_RESET comes out of rst_n set, so link_in_ready stays low
       until the host releases it.
     - bench run ``test=resets``, demodulator waiting with data at rst_n
       release
   * - 16
     - With link_in_clk stopped, the glitch-free mux of port B cannot hand
       over to core_clk and the soft reset never reaches the link side, so
       BIST hangs.
     - high
     - A core-domain detector sees the stopped link clock, clears the mux's
       link-side enable asynchronously while port B is idle, and the core
       side stops waiting for the link reset.
     - bench run ``test=bist`` with link_in_clk stopped
   * - 17
     - A length that ends inside the overlap of two blocks (2.25 bits per
       symbol, 724 channel symbols) leaves the earlier block unfinished, and
       the last byte's content was undefined.
     - high
     - Every block that holds an output step is padded to its end, the link
       side sends ceil(N b / 8) bytes with zeros in the last byte's unused
       bits, and lengths that are not multiples of four are defined.
     - bench run ``test=length`` with the boundary and odd-length cases
   * - 18
     - A frame whose spi_cs_n falls just before rst_n rises can be let
       through by armed, which decides one core cycle ahead of the core's
       reset synchronizer. If rst_n then reaches the SPI front end after
       the frame's first rising spi_sck edge, the frame is served one bit
       late. The margin had been found by reasoning, and no timed path held
       it.
     - medium
     - rst_n is bounded to the front end's reset pins by the half spi_sck
       period less one core period, the spi_cs_n bound and the skew
       (9.85 ns). The host waits half a period between spi_cs_n falling and
       the first rising edge.
     - sign-off timing of that bound in func; on the last routed layout
       5.83 ns of slack at the slow corner and 8.27 ns at the fast one
   * - 19
     - The unit benches ran outside CI, and two of them had fallen behind
       the frozen RTL (the memory bench lacked the library mux of the reset
       stage, the tile bench the unit reset stages), so they failed unseen.
     - medium
     - ``make unit`` runs every unit bench in about two minutes, and
       ``make ci`` runs it.
     - ``make ci``; each bench seen to fail once on a broken expectation

Floorplan of the 52% outline
----------------------------

The floorplan of the 1,620 um core (the specification, sections Floorplan,
Area and Regions) was reviewed once, from the requirements and the specification
alone, before the layout that signs it off. Run s10 (flow of
commit c12228d) was the first layout of it, run r1 (commit 60da2e0) the
first to sign off, and run r2 (commit 2c731d9), with the ECO stage's clock
sizing, the release layout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - finding
     - severity
     - fix
     - covered by
   * - F1
     - Only Metal5, which runs east-west, passes over an SRAM, so every net
       between a tile's ACS band and its symbol band must use a gap of the
       inner strip (60 um gap, 20 um west margin) or, in tile 1, a 17.9 um
       corridor under the keep-out; about 270 usable tracks against the
       450 crossing nets counted in run s9.
     - high
     - The tile's own gates join the band where most of their connections
       are, which took the worst crossing net (0.46 pF) out, and tile 0's
       bands meet round the inner strip's east end.
     - run s10 global route: 0 edges over capacity, 406 tracks over the
       adjusted capacity (4,317 in run s9)
   * - F2
     - 2,340.3 um squared is 5,477,004 um2, over the die-area target of
       5,477,000 um2.
     - high
     - Core side 1,620.2 um, die 2,340.2 um square, 5,476,536 um2.
     - sign-off goal die_area_um2, run s10
   * - F3
     - The rows fill 427 x 3.78 = 1,614.06 um of the core, so run s9's cells
       alone read 52.4% of the row area, and the ACS bands lost 0.1 um
       although the text said they kept their height.
     - medium
     - The specification states the row area and the utilization basis, and
       the ACS band's 250.69 um (250.81 in run s9).
     - make check-utilization on run s10
   * - F4
     - Tile 1's ACS band loses 23 um of width to the keep-out, so it stays
       the densest band (about 69%) while tile 0's falls to about 55%.
     - medium
     - Kept: the keep-out may not move. Tile 1's band keeps its full height.
     - run s10 placement densities and sign-off timing
   * - F5
     - One TopMetal1 pitch doubles the strap spacing over the ACS bands,
       and the rail part of the drop grows with the square of the spacing.
     - medium
     - Kept the single pitch and read the drop.
     - sign-off IR drop of run s10 and make ir-maps at 1.25 times virus
       power
   * - F6
     - Four of the six core supply pairs sit in the south half; tile 1 has
       two, both in the west half of the north side.
     - low
     - Kept: the pad ring may not change. The drop is read per rail.
     - sign-off IR drop of run s10
   * - F7
     - The input and output link pads spread along their sides, up to 700
       um from the receiver's and the transmitter's regions, and three
       output pads stand beside the keep-out.
     - low
     - Kept: the pad ring may not change. The link ports' timing and the
       port register spread are checked.
     - sign-off port budgets and skew, make check-clocks, run s10
   * - F8
     - core_clk and rst_n stand under tile 0's outer strip, and the SPI
       pads 280 to 640 um west of the SPI region.
     - low
     - Kept: the pad ring may not change.
     - sign-off timing of the SPI and reset paths, run s10
   * - F9
     - The figure of 1,980 um between the corner cells left out the bond
       pads and the seal ring; it is 1,700.2 um.
     - low
     - Corrected; 16 pads of 80 um still fit.
     - the specification, Area
   * - F10
     - The east side drives ten outputs with two IOVDD and two IOVSS pads,
       and no simultaneous-switching figure is given.
     - low
     - Not changed (pad ring fixed); listed for integration.
     - not run
   * - F11
     - The keep-out on the site and row grid is 350.4 x 351.5 um, the
       channel leaves 3 um unassigned, and the halo total did not
       reproduce from the table.
     - low
     - The specification gives the grid figures and the measured area.
     - make check-floorplan (keep-out blockage and its layers)


ECO 1, the input symbol map
---------------------------

The plan of ECO 1 (register INPUT_MAP and the map in the splitter, made on
release 1.1's routed database) was reviewed once, from the requirements, the
plan and the interface and specification of release 1.1. The four findings
and their fixes follow. The covering runs are those of the ECO's build and
its sign-off configuration tcm_chip_eco1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - finding
     - severity
     - fix
     - covered by
   * - E1
     - A source with the fault that a map undoes never sends +16, so a
       bench that only sends streams through the inverse of each map never
       brings -16 to the negation. The saturation -(-16) = +15 is never
       reached, a mutant that drops it survives, and the model's map is
       never compared with the RTL.
     - medium
     - The model takes the map as an option. The cases map1_noisy to
       map3_noisy send one noisy stream that holds -16 in both coordinates
       unchanged with each non-zero map and expect the model's bytes for
       that map. The clean cases map1_clean to map3_clean, sent through each
       source fault, must decode to their payload.
     - the ECO bench on the noisy cases at each map, and the ECO's mutants;
       the model check, which shows that the noisy cases at maps 2 and 3
       decode differently with a wrapping negation
   * - E2
     - The scan shift check reads the chain list written at stitching
       (1,943 flip-flops in the chain). After the ECO the chain that takes
       the two new flip-flops has 1,945, so the check fails, or finds no
       list in a fresh ECO build folder.
     - medium
     - The ECO writes its own chain list, and the check reads it on the
       ECO's netlist. The two flip-flops join a chain next to the nearest
       u_regs flip-flop, not at a chain end 1 mm away.
     - make check-scan on the ECO build with the ECO's chain list
   * - E3
     - A sign-off configuration for the ECO that kept the release's design
       description would run bench, coverage, mutants and the RTL
       comparison on the frozen RTL, which reads 0 at 0x0F while the ECO's
       netlist returns INPUT_MAP, and nothing would make it include the
       locked limits.
     - medium
     - tcm_chip_eco1 names a design description of the patched copy and
       includes the locked signoff/tcm_chip_eco1.limits.toml, whose limits
       equal release 1.1's and whose inclusion the lock check enforces.
     - sign-off run of tcm_chip_eco1, with its lock and rtl checks
   * - E4
     - The register test writes 0xFD to 0x0F as an unmapped address while
       SOFT_RESET is 1. After the ECO that sets SWAP_IQ, the read-back
       fails, and the test's later short stream decodes swapped symbols.
     - low
     - The patched bench moves the unmapped-address case to 0x10 and up,
       adds INPUT_MAP to the read-write and reserved-bit checks, and leaves
       it at 0.
     - the ECO bench's register test (``test=registers``)

Also taken into the plan: with both bits set the chip computes (Q, -I), and
the register's description says which source fault that undoes (Q negated,
then I and Q exchanged). The bench checks that rst_n clears INPUT_MAP and
that the soft reset and BIST keep it, and that the first symbol popped after
the soft reset ends is mapped, since the write of INPUT_MAP comes one SPI
frame, about 110 core cycles, before the write that clears SOFT_RESET. Every
project check runs on the ECO's build as well as on release 1.1's. The ECO
has a build folder of its own, so release 1.1's views are not overwritten.
The INPUT_MAP nets go round the SRAM strips, about 1.5 to 1.7 mm, and their
repair buffers stay outside the exclusive regions.


Release 2.0, the ACS width 8 derivative
---------------------------------------

The plan of the derivative (release 1.2.1's chip and function at ACS_WIDTH
8, laid out on an outline of its own) was reviewed once, from the
requirements, the plan's derivative section and release 1.2.1's
specification and RTL. The three findings and their fixes follow. The
covering runs are those of the derivative's build folder (build/acs8) and
its sign-off configuration tcm_chip_acs8.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - finding
     - severity
     - fix
     - covered by
   * - D1
     - The flow's shared scripts read one settings file with release 1.1's
       core side (1,620.2 um), and the macro and region scripts split the
       core height equally between the tiles and mirror tile 1. Setting the
       derivative's outline there rebuilds release 1.1 at the new size, so
       its final DEF changes and ECO 1's with it, and tile 1's taller ACS
       band cannot be drawn.
     - medium
     - The settings file comes from make's FLOW_SETTINGS (release 1.1's
       flow/settings.tcl by default), and each tile's ACS band height is a
       setting (acs_band_0, acs_band_1; both 0 keeps the equal split). Tile
       1 is mirrored at its own heights. The derivative has its own
       settings (acs8/settings.tcl) and build folder.
     - one clean ``make signoff``: the sha256 of release 1.1's and ECO 1's
       final DEF; make check-floorplan on the derivative's build, which
       holds each tile's macros to its own band heights
   * - D2
     - Duplicating the metric read select per four ACS units, if the first
       ACS cycle misses, gives two copies of the same function of the same
       nets. Synthesis merges identical logic, so each predecessor bit still
       drives eight adders, and copies kept apart would move the load onto
       the group and phase registers in the symbol band.
     - medium
     - Where the duplication is needed, it starts at the select's control
       registers (group, phase and block-0 forcing), one copy per four ACS
       units inside u_acs, since registers are kept as written. The first
       cycle met in the first pass (+0.204 ns placed), but on the 52%
       outline it read -0.104 ns placed, so acs8/select_copies.patch makes
       the duplication: two copies of the six select registers in u_acs,
       loaded from the control's next values under its reset, lanes 0 to 3
       on one and 4 to 7 on the other (the specification, section Release
       2.0). Placed slack with the copies: +0.502 ns. The first cycle is
       still the worst core path after detailed routing (-0.036 ns before
       the ECO round, run d2), which the round mends.
     - the first cycle's slack at each stage in runs d1 and d2
       (runs/2026-12-25_acs8_first_pass.rst,
       runs/2026-12-25_release_2.0.rst); assertion select_copy_equal in
       sign-off's bench; the planted fault late_select_copy (make
       acs8-faults); sign-off's equiv and rtl checks of tcm_chip_acs8
   * - D3
     - The read-before-write check is an immediate assertion in tcm_acs
       over tag registers that feed nothing. Synthesis drops it and the
       bench has no checker of its own, so netlist runs at width 8 carry no
       such check.
     - low
     - The assertion runs in the chip-level bench at width 8 on the RTL
       (sign-off's bench and the project's simulator both run immediate
       assertions), and the netlists are held to that RTL by equivalence.
       A planted fault that reads a metric before it is written stops the
       RTL run (make acs8-faults: B steps issued in reverse order, stopped
       at read_before_write_early).
     - sign-off's bench of tcm_chip_acs8 on the RTL; make acs8-faults
       (runs/2026-12-25_acs8_read_before_write.rst); sign-off's equiv and
       rtl checks of tcm_chip_acs8

Release 2.1, spare cells in the derivative
------------------------------------------

The plan of release 2.1 (release 2.0 laid out again with spare cells for
metal-only changes) was reviewed once, from the requirements and the whole
plan. The four findings and their fixes follow. The covering runs are run d3
of the derivative's build folder and the release run r9
(runs/2026-12-26_release_2.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - finding
     - severity
     - fix
     - covered by
   * - S1
     - Four groups with one MUX2 and one XOR2 each cannot rebuild ECO 1's
       input map: its swap alone needs ten 2:1 selects, and the NAND2 and
       NOR2 that would build the rest then run short for the negate and
       saturation.
     - high
     - The group takes a second MUX2, and its mix is checked by mapping
       ECO 1's patch onto the spare kinds alone. Mapped by area the input
       map needs six groups, steered by what a group holds four, u_regs
       two and both places joined five, so a change of ECO 1's size takes
       five groups. Each control unit gets five within 200 um, the input
       path and u_regs ten: 40 groups in all (specification, section
       Release 2.1).
     - make acs8-spare-map (each map proved equal to the patch, the fit
       check failing with one group fewer); the spare plan in the log of
       d3's placement; handoff/acs8/spares.rst
   * - S2
     - A non-scan spare flip-flop cannot be put into a chain by a metal
       change, so a later change would leave an untested register.
     - medium
     - The spare flip-flop is sg13g2_sdfrbpq_1 with data, scan input, scan
       enable and clock tied low and its reset tied high, in no chain and
       on no tree. It is not dont_touch, for the tree builder, and its tie
       nets are.
     - make check-scan on d3 (three chains of 2,041 pass, the 40 spare
       flip-flops listed in none); sign-off's constrained and slack checks
       of d3 (the flow's own constrained check lets the spare clock pins
       alone stand unclocked)
   * - S3
     - Keeping b_macro_bist_en unbuffered takes away repair that the net
       needs, and in shift the enable is a scan flip-flop whose loads are
       timed for hold against port B's clock through the muxes.
     - medium
     - The net stays open to repair, and the derivative's constraints set
       each BIST enable's constant where its macro pin's net starts, found
       by query through buffers and inverter pairs. The crossing listing
       is gone.
     - sign-off's crossings check without the listing (trial t5 and r9);
       hold at the enable register's loads in shift, +0.178 ns fast and
       +0.521 ns slow (scripts/bist_enable_hold.tcl on d3)
   * - S4
     - Spreading the groups by cell count would put about a third of them
       in the two ACS bands, the densest and most congested area.
     - low
     - The ACS bands take only groups of their tile's control units: tile
       1's four of its traceback's five, tile 0's one, the other four at
       the core's west edge outside the fences.
     - band densities of d3 at placement, 63.0% and 68.5% (bounds 66% and
       70%); global routes with no overflowing edge and no gcell over
       capacity within 212 um of a spare
