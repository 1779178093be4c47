Stratford-TCMD integration notes
================================

On the board Stratford-TCMD sits between the demodulator and the receiver of
the decoded data. The demodulator sends soft channel symbols with their clock
on the input link and takes link_in_ready back, the receiver takes the
decoded bytes with a forwarded copy of that clock on the output link, and a
host sets the chip up over SPI. The chip also needs its own core clock, a
reset and two supplies. The rules of the ports and registers are in the
Stratford-TCMD interface specification, and the sizes and budgets behind
these notes are derived in the Stratford-TCMD specification.

Supplies and pads
-----------------

=============  ============  ==========================================
supply         pads          level
=============  ============  ==========================================
VDD, VSS       6 + 6         1.2 V core supply
IOVDD, IOVSS   7 + 7         3.3 V, the supply of the kit's I/O pads
=============  ============  ==========================================

The timing covers VDD from 1.08 to 1.32 V and IOVDD from 3.0 to 3.6 V, the
kit's slow and fast corners. The chip's own static IR drop is held to 19.2 mV
at the power of the virus run, so the board must keep VDD at the pads at least
that much above 1.08 V. The core supply pads stand in pairs, two on the south
side, two in the west half of the north side, one in the south half of the
west side and one in the south half of the east side. Every pair needs its own
decoupling on the board. The core current is measured by the power-virus run
of the layout, and the board's decoupling is sized from that figure.

Every signal pad works at the IOVDD level. Inputs use sg13g2_IOPadIn. The
link outputs and spi_miso use sg13g2_IOPadOut16mA, and irq and scan_out use
sg13g2_IOPadOut4mA. There are no bidirectional pads. No supply sequence has
been analyzed, so rst_n must be held low until both supplies are within their
range and core_clk runs.

The test pins are for the chip tester only. On the board test_mode and
scan_en must be tied low, scan_in[2:0] should be tied low as well, and
scan_out[2:0] can be left open, since it stays at 0 outside test mode.

Board loads and edges
~~~~~~~~~~~~~~~~~~~~~

The timing assumes that every output drives at most 5 pF in all (pad, trace
and receiver) and that every input sees a 1 ns transition at its pad. A
heavier load or a slower edge adds delay that the budgets do not cover, and
the timing must then be run again with the board's figures.

Clocks
------

==============  ===========================  ===================================
pin             source                       frequency
==============  ===========================  ===================================
core_clk        board oscillator             137.5 MHz (7.2727 ns), 25 MHz for
                                             scan shift on the tester
link_in_clk     demodulator, with the data   100 MHz
spi_sck         host                         up to 20 MHz, SPI mode 0
link_out_clk    chip, to the receiver        a copy of link_in_clk
==============  ===========================  ===================================

The three input clocks are independent of each other, and no frequency or
phase relation between them is needed. The timing assumes a duty cycle of
about 50% on each. core_clk must run whenever the chip is in use, BIST
included.

link_in_clk also clocks the output link, so the demodulator must keep it
running until the stream's last byte has left (STATUS.STREAM_DONE). A link
clock below about 2.2 MHz is taken by the chip as stopped, because it looks
for a link clock edge in every 64 core cycles. spi_sck needs to run only
during frames.

Reset and start-up
------------------

rst_n is asynchronous and active low, and a low pulse of at least 40 ns resets
the whole chip. The core and link domains leave reset two edges of their own
clock after rst_n rises, and the SPI front end at the first falling edge of
spi_cs_n after it has been high. The chip comes up with CTRL.SOFT_RESET set
(CTRL reads 0x01), so link_in_ready, link_out_valid and irq are low and the
datapath waits for the host.

The host starts a stream as follows:

#. Hold rst_n low for at least 40 ns with the supplies up and core_clk
   running, then release it.
#. Raise spi_cs_n before the first frame, if it is not high already. A frame
   that is under way when rst_n rises is ignored.
#. Read ID (0xD4) to check the SPI connection.
#. Write RATE and LENGTH0 to LENGTH3, and IRQ_ENABLE bit 0 if irq is used.
   These writes are taken only while CTRL.SOFT_RESET is 1, which is its reset
   value.
#. Write CTRL = 0x00 to clear the soft reset. link_in_clk must run by now.
   link_in_ready rises once both sides of the datapath have left reset.
#. The demodulator sends the stream of LENGTH channel symbols.
#. Wait for irq, or poll STATUS.STREAM_DONE, which is set once the stream's
   last byte has left on the output link. Write 1 to IRQ_STATUS bit 0 to
   clear the interrupt.
#. Write CTRL = 0x01 to set the soft reset again, and go on at step 4 for the
   next stream.

With LENGTH 0 the stream is endless and STREAM_DONE is never set. Setting the
soft reset ends such a stream at once, and the bytes still inside the chip
are lost. STATUS.OVERFLOW shows that symbols were lost because the
demodulator did not stop in time.

BIST
----

BIST tests all 13 SRAMs and needs only core_clk and SPI. link_in_clk may be
stopped.

#. Write CTRL = 0x03. This starts BIST and sets the soft reset, which stays
   set after the run. A stream under way is cut off.
#. Wait for irq with IRQ_ENABLE bit 1 set, or poll STATUS.BIST_DONE. A run
   takes at least 5,120 core cycles, about 37 us.
#. Read STATUS.BIST_FAIL. When it is 1, BIST_FAIL0 to BIST_FAIL2 name the
   failing macros. The flags keep their value until the next rst_n or BIST
   start.
#. Start the next stream at step 4 of the start-up sequence.

Input link
----------

The demodulator must meet these rules at the chip's pins:

* link_in_valid, link_in_i and link_in_q change between 0 and 4.5 ns after a
  rising edge of link_in_clk and are stable until the next rising edge. The
  board's skew between the clock and the data traces counts against those
  4.5 ns.
* link_in_ready is a registered level that is not timed against link_in_clk.
  The demodulator must synchronize it with two flops of its own before use.
* The demodulator must stop sending within 8 link cycles of seeing
  link_in_ready low, and may start again when it sees it high. The chip has 16
  free FIFO entries when link_in_ready falls, enough for these 8 cycles, the
  synchronizer and the path through both chips. Symbols sent into a full FIFO
  are lost and set STATUS.OVERFLOW.
* After the stream's last symbol link_in_ready stays low until the next stream
  is started with the soft reset.

Output link
-----------

=================================  =============================================
item                               value at the receiver's pins
=================================  =============================================
clock                              link_out_clk, 10 ns
data                               link_out_valid, link_out_data[7:0]
launch                             rising edge of the chip's link clock
setup before the next rising edge  at least 4.0 ns
hold after that edge               at least 0 ns
=================================  =============================================

The receiver captures a byte when link_out_valid is high at a rising edge of
link_out_clk. Data and valid are launched with one rising edge and sampled
at the next, so the receiver has the setup and hold above with 5 pF on each
pin. The clock and data traces should be matched, because their skew on the
board comes off the receiver's setup or hold. There is no flow control. The
receiver must take a byte in every link cycle, since a block of 22b bytes
(b bits per 4D symbol, at most 242 bytes) can come back to back at 100 MB/s,
while the average at full rate and 2.75 bits per channel symbol is about
25 MB/s.

SPI
---

The host uses SPI mode 0, most significant bit first, at up to 20 MHz, and
its side of each SPI pin takes 40% of the spi_sck period. spi_miso is valid
from 40% of the period (20 ns at 20 MHz) before the rising edge at which the
host samples it until that edge. spi_cs_n must stay high for at least one
spi_sck period between frames.

The chip's timing takes spi_mosi and spi_cs_n as stable from 40% of the
period after a rising edge of spi_sck to the next rising edge. A host that
changes them on the falling edge, as mode-0 hosts usually do, presents them
at half the period plus its own delay, later than that. The chip's input path
then has the rest of the period, less the host's delay and the board, and
this case is not covered by the chip's constraints. Check it against the
host's timing before the board is built.

Hand-off views
--------------

The Makefile's hand-off targets build these views from a clean checkout
into build/. None of them is kept in the repository.

===============  ===============================================================
view             contents
===============  ===============================================================
GDS              the chip with pad ring, seal ring and fill, merged with the
                 kit's cell and macro layouts
LEF              abstract of tcm_chip: outline, pad pins and blockages
Liberty          timing model of tcm_chip at the slow and fast corners
netlist          Verilog netlist of the routed chip, pads and macros as
                 instances
SPEF             parasitics of the routed chip, one file a corner
SDC              constraints of the modes func, bist and shift
IR maps          static IR drop of VDD and VSS at 1.25 times virus power
===============  ===============================================================

Pinout table
------------

The pinout table gives one row a pad, with its side, its place along the
side, its instance, its port, its pad cell and its direction. Places are
counted from the south-west corner, west to east on the south and north
sides and south to north on the west and east sides. The table is the one
source of the pad order, and the layout reads it.
