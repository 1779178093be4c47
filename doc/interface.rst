Stratford-TCMD interface
========================

Stratford-TCMD is seen from outside through an input link from the
demodulator, an output link, an SPI register port, a reset and a core clock,
and the test pins. This document gives every port and register fully enough
to verify the chip from, and the outcome wherever two requests meet on one
address or resource.

Ports
-----

================  ===  =====  =========================================
port              dir  side   function
================  ===  =====  =========================================
link_in_clk       in   west   input link clock, 100 MHz
link_in_valid     in   west   a channel symbol is on link_in_i and _q
link_in_i[4:0]    in   west   I, two's complement
link_in_q[4:0]    in   west   Q, two's complement
link_in_ready     out  west   level: the chip can take symbols
link_out_clk      out  east   forwarded copy of link_in_clk
link_out_valid    out  east   a byte is on link_out_data
link_out_data     out  east   decoded byte
core_clk          in   south  core clock, 137.5 MHz
rst_n             in   south  chip reset, active low, asynchronous
spi_sck           in   south  SPI clock, mode 0, up to 20 MHz
spi_cs_n          in   south  SPI chip select, active low
spi_mosi          in   south  SPI data in
spi_miso          out  south  SPI data out
irq               out  south  level, interrupt request
test_mode         in   north  test mode, 0 in use
scan_en           in   north  scan shift enable, 0 in use
scan_in[2:0]      in   north  scan chain inputs
scan_out[2:0]     out  north  scan chain outputs, 0 when test_mode is 0
================  ===  =====  =========================================

Input link
~~~~~~~~~~

A channel symbol is transferred on a rising edge of link_in_clk with
link_in_valid high. Data and valid are stable from 4.5 ns after the rising
edge to the next rising edge. link_in_ready is a registered level of the
link domain, not timed against link_in_clk. It falls while 16 of the 32 FIFO
entries are still free, and the demodulator must stop within 8 link cycles
of seeing it low. Symbols sent while link_in_ready is low and the FIFO is
full are lost and counted in STATUS.OVERFLOW. link_in_ready is low while the
datapath is in reset and after the stream's last symbol.

Output link
~~~~~~~~~~~

link_out_clk is link_in_clk forwarded. A byte is valid when link_out_valid is
high at a rising edge of link_out_clk. Data and valid are launched on the
rising edge of link_clk and are stable for the receiver's next rising edge of
link_out_clk. There is no flow control on the output. Bytes leave in stream
order, one per link cycle at most.

SPI frames
~~~~~~~~~~

SPI uses mode 0 (clock idle low, MOSI sampled on the rising edge of
spi_sck), most significant bit first. spi_miso is launched on the rising edge
of spi_sck and is sampled by the host on the next rising edge. A frame starts
with the falling edge of spi_cs_n and ends with its rising edge.

==============  ============================================================
frame           bytes on MOSI
==============  ============================================================
write           command (bit 7 = 0, bits 6:0 address), data
read            command (bit 7 = 1, bits 6:0 address), dummy, any
==============  ============================================================

In a read frame the register is sampled in the core domain during the dummy
byte, and its value is shifted out on spi_miso during the third byte. Bit 7
of the data is launched on the 16th rising edge and bit 0 on the 23rd. A
write takes effect in the core domain after its 16th rising edge. A write
frame that ends before its 16th rising edge is ignored. A read frame that
ends after its 8th rising edge is still served, so a BLOCKS0 read cut after
that holds the high byte. Bits after the frame's last byte are ignored, and
MISO is 0 outside the data byte of a read.

Registers
---------

All registers are 8 bits. Reserved bits read 0 and ignore writes.

=======  ==============  ====  ======  =====================================
address  name            type  reset   function
=======  ==============  ====  ======  =====================================
0x00     ID              RO    0xD4    chip identifier
0x01     CTRL            RW    0x01    bit 0 SOFT_RESET, bit 1 BIST_START
                                       (write 1, reads 0)
0x02     RATE            RW    0x03    bits 1:0 rate code
0x03     STATUS          RO    0x00    bit 0 STREAM_DONE, bit 1 BIST_DONE,
                                       bit 2 BIST_FAIL (any flag),
                                       bit 3 OVERFLOW, bit 4 BUSY
0x04     LENGTH0         RW    0x00    stream length, bits 7:0
0x05     LENGTH1         RW    0x00    bits 15:8
0x06     LENGTH2         RW    0x00    bits 23:16
0x07     LENGTH3         RW    0x00    bits 31:24
0x08     IRQ_STATUS      W1C   0x00    bit 0 stream done, bit 1 BIST done
0x09     IRQ_ENABLE      RW    0x00    bit 0, bit 1 as IRQ_STATUS
0x0A     BIST_FAIL0      RO    0x00    tile 0: bit 0 symbuf0, bit 1
                                       symbuf1, bits 5:2 decbank0 to 3
0x0B     BIST_FAIL1      RO    0x00    tile 1, as BIST_FAIL0
0x0C     BIST_FAIL2      RO    0x00    bit 0 reorder buffer (either port)
0x0D     BLOCKS0         RO    0x00    blocks sent since soft reset, 7:0
0x0E     BLOCKS1         RO    0x00    bits 15:8
0x0F     INPUT_MAP       RW    0x00    bit 0 SWAP_IQ, bit 1 NEGATE_Q
                                       (from release 1.2)
=======  ==============  ====  ======  =====================================

RATE, LENGTH and INPUT_MAP can be written only while CTRL.SOFT_RESET is 1.
A write at another time is ignored. Only rst_n resets them, and the soft
reset and BIST leave them as they are. irq is high while IRQ_STATUS and
IRQ_ENABLE have a bit in common.

Register details
~~~~~~~~~~~~~~~~

Addresses 0x10 to 0x7F read 0 and ignore writes. Release 1.1 has no
INPUT_MAP, and there 0x0F reads 0 and ignores writes as well. Writing
CTRL.BIST_START also sets CTRL.SOFT_RESET, and CTRL reads 0x01 after such a
write. BIST_DONE reads 0 while BIST runs. STATUS.BUSY is 1 while BIST runs,
or while the datapath is out of reset and STREAM_DONE is 0. STREAM_DONE is 1
once the stream's last byte has left on the output link, stays 0 for an
endless stream, and clears with the soft reset, as OVERFLOW does. Symbols
sent while the datapath is in reset do not set OVERFLOW. IRQ_STATUS bits are
set on the rising edge of STREAM_DONE and BIST_DONE. BIST_DONE and the fail
flags keep their value through the soft reset until the next rst_n or BIST
start. BLOCKS counts the blocks whose last byte has left since the soft
reset was cleared; reading BLOCKS0 holds the high byte that the next read of
BLOCKS1 returns. BLOCKS1 always returns the held byte, which rst_n clears
and the soft reset keeps.

INPUT_MAP undoes a demodulator fault that negates Q (an inverted spectrum)
or exchanges I and Q. The chip maps every channel symbol from the input link
before decoding it, as the specification's section Input symbol map gives.

=====  ========  ==========  ============================================
value  set       decoded as  undoes at the source
=====  ========  ==========  ============================================
0x00   none      (I, Q)      nothing, the chip decodes as release 1.1
0x01   SWAP_IQ   (Q, I)      I and Q exchanged
0x02   NEGATE_Q  (I, -Q)     Q negated
0x03   both      (Q, -I)     Q negated, and then I and Q exchanged
=====  ========  ==========  ============================================

scan_en and test_mode must be 0 in use. With scan_en high the clock gates
open and the chip no longer decodes.

Where requests meet
-------------------

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
SPI write of 1 to an IRQ_STATUS bit in the      the bit stays set; the event is not lost
core cycle in which the core sets it
BLOCKS0 read in the cycle of an increment       BLOCKS0 and the held BLOCKS1 are a consistent
                                                pair, the count before the increment
soft reset and a block finishing in one cycle   BLOCKS is cleared
BIST_START written while BIST runs              ignored
CTRL written while BIST runs                    BIST_START is ignored and SOFT_RESET follows
                                                the write as at other times; the datapath
                                                leaves reset when the run ends if SOFT_RESET
                                                is then 0
RATE, LENGTH or INPUT_MAP written outside       ignored
soft reset
INPUT_MAP written in the frame just before the  the write takes effect before the soft reset
one that clears CTRL.SOFT_RESET                 ends (frames are about 110 core cycles apart),
                                                so the stream's first symbol is mapped
both tiles finishing a block                    no conflict: tile 0 writes the reorder buffer in
                                                even core cycles and tile 1 in odd ones; blocks
                                                count as finished in block order, and a block
                                                finished early waits for the older one
a step in the overlap of two blocks             written into both tiles' symbol buffers in the
                                                same cycle, at each block's own address
BIST started during a stream                    the datapath is reset at once; symbols in the
                                                FIFO, blocks in decoding and unsent bytes are
                                                lost; link_in_ready and link_out_valid go low
                                                and stay low until CTRL.SOFT_RESET is cleared
soft reset during an SPI frame                  the frame completes normally
soft reset during a FIFO or reorder transfer    both sides are emptied; neither port moves until
                                                both sides have left reset, and the stream
                                                starts over
L-th symbol accepted while link_in_ready is     link_in_ready stays low until the next soft
low (the source still in its 8-cycle stop)      reset, whatever the FIFO level; further symbols
                                                are dropped and do not set OVERFLOW
L-th symbol arriving while the FIFO is full     lost and flagged in OVERFLOW; the next symbol
                                                completes the count
rst_n released during an SPI frame              the frame is ignored; a frame whose spi_cs_n
                                                falls as rst_n rises or later is served
==============================================  ===============================================
