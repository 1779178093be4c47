Stratford-TCMD design review
============================

The plan was reviewed before design work by engineers who had no part in it,
working concrete cases through it. This table keeps each fault that they
could show, with its severity, the fix now in the design and the test or run
that covers it. Entries 1 to 13 come from the review of the plan. Entries 14
to 17 come from a second reading of the plan and the requirements.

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
