Stratford-TCMD integration notes
================================

On the board Stratford-TCMD sits between the demodulator and the receiver of
the decoded data. The demodulator sends soft channel symbols with their clock
on the input link and takes link_in_ready back, the receiver takes the
decoded bytes with a forwarded copy of that clock on the output link, and a
host sets the chip up over SPI. The chip also needs its own core clock, a
reset and two supplies. The ports and registers are specified in the
Stratford-TCMD interface specification, and the sizes and budgets behind
these notes are derived in the Stratford-TCMD specification. The pad order
and bond-pad coordinates are in the Stratford-TCMD pinout.

Figures marked with a run come from that layout run and are made again from
the final layout with the commands under Hand-off views. Run s9 is the first
complete sign-off, on a 2,370 um die. The final die is about 2,340 um square,
so its coordinates and figures will differ.

Supplies and pads
-----------------

=============  ============  ==========================================
supply         pads          level
=============  ============  ==========================================
VDD, VSS       6 + 6         1.2 V core supply
IOVDD, IOVSS   7 + 7         3.3 V, the supply of the kit's I/O pads
=============  ============  ==========================================

The timing covers VDD from 1.08 to 1.32 V and IOVDD from 3.0 to 3.6 V, the
kit's slow and fast corners. The core supply pads stand in pairs: two on the
south side, two in the west half of the north side, one in the south half of
the west side and one in the south half of the east side. No core pair stands
near the keep-out in the north-east. Every pair needs its own decoupling on
the board.

Every signal pad works at the IOVDD level. Inputs use sg13g2_IOPadIn. The
link outputs and spi_miso use sg13g2_IOPadOut16mA, and irq and scan_out use
sg13g2_IOPadOut4mA. There are no bidirectional pads. No supply sequence has
been analyzed, so rst_n must be held low until both supplies are within their
range and core_clk runs.

Power at the virus workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power virus is the testbench's full-rate run of random symbols at 2.75
bits per channel symbol (``+test=virus``), with both tiles and all SRAMs
busy. Sign-off measured it on the routed netlist with extracted parasitics,
at the typical corner (1.2 V, 25 C):

=================================  ==============  ==============
part                               run s9          at 1.25 times
=================================  ==============  ==============
standard cells                     32.04 mW
SRAMs                              0.67 mW
core supply (cells and SRAMs)      32.71 mW        40.88 mW
pad cells                          9.18 mW
total                              41.89 mW
=================================  ==============  ==============

The core draws about 27 mA from VDD at the virus power, and 34 mA at 1.25
times it. The board's decoupling and the supply's current limit are sized
from the second figure.

Static IR drop
~~~~~~~~~~~~~~

The chip's own static drop is held to 2% of 1.2 V (24 mV) on each core rail
and 1.5% (18 mV) at every clock buffer, clock gate and clock mux, at 1.25
times the virus power, with the supply pads as the only sources. The board
must keep VDD at the pads that much above 1.08 V, on top of its own drop and
ripple.

=====  ===============  ===================  ==========
rail   worst drop       worst clock cell     run
=====  ===============  ===================  ==========
VDD    5.45 mV (0.45%)  5.39 mV              s9
VSS    3.70 mV (0.31%)  3.70 mV              s9
=====  ===============  ===================  ==========

The maps and the worst instances are in the run record "IR maps at 1.25
times the virus power". The hot spot of VDD lies in the centre channel just
west of the reorder SRAM, the point furthest from every VDD pad, and that of
VSS between two decision banks of tile 1. These figures come from the router's solver, which reads
about 22% above sign-off's at the worst point.

Board loads and edges
---------------------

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

Board timing
------------

Each interface is timed at the chip's pins against its own clock pin, with
the uncertainty of the specification (0.3 ns on the link clocks, 1.5 ns on
spi_sck) and 5% on-chip variation. The margin is what the chip leaves beyond
the window in the hand-off timing of run s9 (func mode, setup at the slow
corner and hold at the fast one). Skew between a clock trace and its data
traces on the board comes out of that margin.

=======================  ===============================================  =========  =========
pins                     window at the chip's pins                        setup      hold
                                                                          margin     margin
=======================  ===============================================  =========  =========
link_in_valid,           change between 0 and 4.5 ns after the rising     1.72 ns    0.44 ns
link_in_i, link_in_q     edge of link_in_clk, captured at the next one
link_out_valid,          launched on a rising edge of link_in_clk, valid  2.59 ns    0.22 ns
link_out_data            4.0 ns before the next rising edge of
                         link_out_clk and 0 ns after it
spi_mosi, spi_cs_n       change between 0 and 20 ns (40% of the period)   0.04 ns    25.6 ns
                         after the falling edge of spi_sck, captured at
                         the next rising edge
spi_miso                 launched on the rising edge of spi_sck, valid    21.76 ns   1.96 ns
                         20 ns before the host's next rising edge and
                         0 ns after it
=======================  ===============================================  =========  =========

The output link is source-synchronous. link_out_clk leaves from the same
branch of the link tree as the output registers, and the receiver captures
a byte at the rising edge of link_out_clk after the one that launched it,
with link_out_valid high. The clock and data traces should be matched.
There is no flow control: the receiver must take a byte in every link cycle,
since a block of 22b bytes (b bits per 4D symbol, at most 242 bytes) can come
back to back at 100 MB/s, while the average at full rate and 2.75 bits per
channel symbol is about 25 MB/s.

At 20 MHz the SPI inputs leave the chip no margin beyond the host's 20 ns
after the falling edge, so that figure must include the host's delay and the
board. At a lower spi_sck frequency the chip's share grows with the period.
spi_cs_n must stay high for at least one spi_sck period between frames. The
first rising spi_sck edge of a frame must come at least half a period (25 ns
at 20 MHz) after spi_cs_n falls, because a frame that starts as rst_n rises
is released by rst_n within that time.

Asynchronous pins
~~~~~~~~~~~~~~~~~

==============  ============================================================
pin             rule
==============  ============================================================
link_in_ready   registered level of the link domain, at the pad within 10 ns
                of its register's clock edge (3.96 ns to spare, run s9); the
                demodulator synchronizes it with two flops of its own
irq             registered level of the core domain, at the pad within 10 ns
                of its register's clock edge (2.35 ns to spare, run s9); the
                host synchronizes it
rst_n           asynchronous, reaches every reset synchronizer within 10 ns
                (20 ns and every reset pin in test mode)
==============  ============================================================

The demodulator must stop sending within 8 link cycles of seeing
link_in_ready low, and may start again when it sees it high. The chip has 16
free FIFO entries when link_in_ready falls, enough for these 8 cycles, the
synchronizer and the path through both chips. Symbols sent into a full FIFO
are lost and set STATUS.OVERFLOW. After the stream's last symbol
link_in_ready stays low until the next stream is started with the soft reset.

Reset and start-up
------------------

==============  ======================================================  ================
reset           what it clears                                          minimum length
==============  ======================================================  ================
rst_n low       the whole chip, asynchronously; CTRL comes out with     40 ns
                the soft reset set
CTRL soft       the datapath in both clock domains; registers, BIST     two SPI frames
reset           flags and SPI keep their state                          (800 ns at
                                                                        20 MHz)
spi_cs_n high   bit counter and shift register of the SPI slave         one spi_sck
                                                                        period
==============  ======================================================  ================

The core and link domains leave reset two edges of their own clock after
rst_n rises, and the SPI front end at the first falling edge of spi_cs_n
after it has been high. A domain whose clock is stopped stays in reset until
its clock starts. The chip comes up with CTRL.SOFT_RESET set (CTRL reads
0x01), so link_in_ready, link_out_valid and irq are low and the datapath
waits for the host. The soft reset is set by one SPI write and cleared by
another, so it always lasts at least the second frame, long enough for the
datapath of both domains to clear.

Configuration before the first symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Hold rst_n low for at least 40 ns with the supplies up and core_clk
   running, then release it.
#. Raise spi_cs_n before the first frame, if it is not high already. A frame
   that is under way when rst_n rises is ignored.
#. Read ID (0xD4) to check the SPI connection.
#. Write RATE, LENGTH0 to LENGTH3 (the stream length in channel symbols, 0
   for an endless stream) and IRQ_ENABLE. RATE and LENGTH are taken only
   while CTRL.SOFT_RESET is 1, which is its reset value.
#. Write CTRL = 0x00 to clear the soft reset. link_in_clk must run by now.
   link_in_ready rises once both sides of the datapath have left reset.
#. The demodulator sends the stream of LENGTH channel symbols.
#. Wait for irq with IRQ_ENABLE bit 0 set, or poll STATUS.STREAM_DONE, which
   is set once the stream's last byte has left on the output link. Write 1
   to IRQ_STATUS bit 0 to clear the interrupt.
#. Write CTRL = 0x01 to set the soft reset again, and go on at step 4 for the
   next stream.

==========  ============================
RATE code   bits per channel symbol
==========  ============================
0           2.0
1           2.25
2           2.5
3           2.75 (reset value)
==========  ============================

With LENGTH 0 the stream is endless and STREAM_DONE is never set. Setting the
soft reset ends such a stream at once, and the bytes still inside the chip
are lost. STATUS.OVERFLOW shows that symbols were lost because the
demodulator did not stop in time.

BIST
----

BIST runs March C- on all 13 SRAMs and needs only core_clk and SPI.
link_in_clk may be stopped.

#. Write CTRL = 0x03. This starts BIST and sets the soft reset, which stays
   set after the run. A stream under way is cut off, and link_in_ready and
   link_out_valid stay low.
#. Wait for irq with IRQ_ENABLE bit 1 set, or poll STATUS until BIST_DONE
   (bit 1) is 1. STATUS reads BUSY (bit 4) while BIST runs.
#. Read STATUS and BIST_FAIL0 to BIST_FAIL2. Write 1 to IRQ_STATUS bit 1 if
   the interrupt was used.
#. Start the next stream at step 4 of the configuration.

=============  ==========  ===================================================
register       pass        on a failure
=============  ==========  ===================================================
STATUS         0x02        0x06 (BIST_FAIL set)
BIST_FAIL0     0x00        tile 0: bit 0 symbuf0, bit 1 symbuf1, bits 5:2
                           decbank0 to decbank3
BIST_FAIL1     0x00        tile 1, as BIST_FAIL0
BIST_FAIL2     0x00        bit 0 the reorder SRAM, either port
CTRL           0x01        0x01
=============  ==========  ===================================================

The March makes ten passes over 256 words on every port, and port B of the
reorder SRAM follows port A, so a run takes at least 5,120 core cycles
(37.2 us at 137.5 MHz). The exact count including start-up was not measured,
so the host polls BIST_DONE rather than waiting a fixed time. The flags keep
their value until the next rst_n or BIST start. The testbench runs BIST on
the RTL and on the routed netlist, clean and with a stuck bit in a
single-port macro and in the reorder SRAM.

Scan
----

The tester shifts three chains through the pins scan_in[2:0] and
scan_out[2:0] on core_clk. Run s9 has 1,943 scan cells in each chain.

===========  =====================================================
pin          in test
===========  =====================================================
test_mode    1 for the whole test: the link and SPI domains run on
             core_clk, and rst_n bypasses the reset synchronizers
scan_en      1 while shifting, 0 for a capture cycle; while 1, every
             clock gate is open
core_clk     shift clock, 25 MHz (40 ns)
rst_n        high; the shift simulation also passes with it low
scan_in[k]   chain k input, held low outside test
scan_out[k]  chain k output, 0 while test_mode is 0
===========  =====================================================

In test mode every pin but the clock, reset and test pins has a tester
budget of 40% of the shift period (16 ns) against core_clk, inputs after the
rising edge and outputs before the next one. Run s9 leaves at least 13 ns of
setup and 0.26 ns of hold beyond it. Chains that pass from one clock tree to
another go through lockup latches, which give that hop half a shift cycle of
hold. Only shift is timed as a mode of its own, so capture cycles are run at
the shift clock too. On the board test_mode and scan_en must be tied low,
scan_in[2:0] should be tied low, and scan_out[2:0] can be left open.

Keep-out
--------

A 350 by 350 um keep-out in the core's north-east corner holds the analog
group's process monitor. In run s9 it lies at x 1,659 to 2,010 um and y 1,656
to 2,007 um from the die's south-west corner. The layout blocks placement and
every metal from Metal1 to TopMetal2 inside it, and only the core ring passes
it. The monitor and its own wiring may enter it, and nothing of tcm_chip
does.

Hand-off views
--------------

The views are built from the final layout into build/flow/handoff from a
clean checkout. ``make handoff`` builds them all, and the targets below
build one view at a time. The LEF and Liberty views are also kept in the
repository under handoff/, copied there by ``make handoff-copy``, and
sign-off checks that they equal the ones just built.

===================  =========================  ==========================================
view                 file                       command
===================  =========================  ==========================================
GDS                  tcm_chip.gds               ``make gds``, then ``make handoff``: the
                                                chip with pad ring, seal ring and fill
LEF                  tcm_chip.lef               ``make build/flow/handoff/tcm_chip.lef``
Liberty              tcm_chip_slow.lib,         ``make build/flow/handoff/tcm_chip_slow.lib``
                     _typ.lib, _fast.lib        (and _typ, _fast), one corner a session
netlist              tcm_chip.v                 ``make build/flow/handoff/tcm_chip.v``:
                                                every cell of the layout
logic netlist        tcm_chip_logic.v           the same target: without fill, decap,
                                                antenna diodes, I/O fillers, corners and
                                                bond pads
SPEF                 tcm_chip_slow.spef,        ``make build/flow/handoff/tcm_chip_slow.spef``
                     _typ.spef, _fast.spef      (and _typ, _fast)
SDC                  tcm_chip_func.sdc,         ``make build/flow/handoff/tcm_chip_func.sdc``
                     _bist.sdc, _shift.sdc      (and _bist, _shift), as the timer reads
                                                each mode
pinout table         pinout.rst                 ``make pinout``, which also copies it to
                                                doc/
IR maps              ir_maps_vdd.png,           ``make ir-maps``, after the sign-off run
                     ir_maps_vss.png,           whose power it reads; ``make
                     ir_maps.rst                ir-maps-record`` copies them to runs/
===================  =========================  ==========================================

The SPEF names the pins of the antenna diodes and bond pads, so it goes with
tcm_chip.v. The logic netlist is meant for simulation and equivalence.

The Liberty model is written in func mode from the constraints without any
driving cell. Its delay arcs carry no on-chip variation, so the parent
applies the 5% derates as the chip's constraints do. It has no credit for
the common part of a clock path, so on the output link it reads up to
0.19 ns less slack than the flat chip at the slow corner (run s9). The
asynchronous levels (link_in_ready, irq), rst_n and the path from spi_cs_n
into the core domain are bounded by maximum-delay exceptions in the chip's
constraints, which a Liberty model cannot hold, so the parent sees them
through plain arcs that include the clock tree.

``make check-handoff`` reads the views back: the netlist, the Liberty of each
corner, its SPEF and each mode's SDC in the timer, the LEF's size and pins
against the DEF, and the logic netlist against the full one. It compares the
Liberty model's port slack with the flat chip's at every port with a budget,
and fails where the model reads more than 0.02 ns more or 0.25 ns less. In
run s9 the largest difference was 0.188 ns at the slow corner, 0.115 ns at
typical and 0.076 ns at the fast corner, each on the output link's hold.
