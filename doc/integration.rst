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

These notes give the figures of release 1.1, from its layout run r2 (a clean
checkout of commit 2c731d9 built from an empty folder, with the Liberty views
of commit d9d2aa6) on a 2,340.2 um square die. Figures marked with a run
come from that layout run and are made again from the final layout with the
commands under Hand-off views.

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
part                               run r2          at 1.25 times
=================================  ==============  ==============
standard cells                     32.39 mW
SRAMs                              0.67 mW
core supply (cells and SRAMs)      33.06 mW        41.32 mW
pad cells                          9.18 mW
total                              42.24 mW
=================================  ==============  ==============

The core draws about 28 mA from VDD at the virus power, and 34 mA at 1.25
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
VDD    4.95 mV (0.41%)  4.95 mV              r2
VSS    3.64 mV (0.30%)  3.64 mV              r2
=====  ===============  ===================  ==========

The maps and the worst instances are in the run record "IR maps at 1.25
times the virus power". In run r2 the hot spot of VDD lies at the north edge
of the centre channel, just above the reorder SRAM (x 1,656 um, y 1,274 um),
and that of VSS in the ACS band of tile 1 between two of its decision banks
(x 1,163 um, y 1,656 um). These figures come from the router's solver, which
at the worst point of each rail reads 12% (VDD) and 22% (VSS) above
sign-off's drop scaled to 1.25 times the virus power.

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
for a link clock edge in every 64 core cycles. link_in_clk may run at any
frequency from 2.2 to 100 MHz and may change it during a stream, with no
high or low phase shorter than at 100 MHz. spi_sck needs to run only during
frames.

Board timing
------------

Each interface is timed at the chip's pins against its own clock pin, with
the uncertainty of the specification (0.3 ns on the link clocks, 1.5 ns on
spi_sck) and 5% on-chip variation. The margin is what the chip leaves beyond
the window in the hand-off timing of run r2, which is the read-back of the
netlist, SPEF and SDC views by ``make check-handoff`` (func mode, setup at the
slow corner and hold at the fast one). Sign-off's timing reports of the same
layout read at most 0.09 ns less on any of these pins (the hold of spi_miso).
Skew between a clock trace and its data traces on the board comes out of that
margin.

=======================  ===============================================  =========  =========
pins                     window at the chip's pins                        setup      hold
                                                                          margin     margin
=======================  ===============================================  =========  =========
link_in_valid,           change between 0 and 4.5 ns after the rising     1.64 ns    0.57 ns
link_in_i, link_in_q     edge of link_in_clk, captured at the next one
link_out_valid,          launched on a rising edge of link_in_clk, valid  2.70 ns    0.26 ns
link_out_data            4.0 ns before the next rising edge of
                         link_out_clk and 0 ns after it
spi_mosi, spi_cs_n       change between 0 and 20 ns (40% of the period)   0.11 ns    25.6 ns
                         after the falling edge of spi_sck, captured at
                         the next rising edge
spi_miso                 launched on the rising edge of spi_sck, valid    22.66 ns   1.77 ns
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
                of its register's clock edge (4.57 ns to spare, run r2); the
                demodulator synchronizes it with two flops of its own
irq             registered level of the core domain, at the pad within 10 ns
                of its register's clock edge (2.42 ns to spare, run r2); the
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
scan_out[2:0] on core_clk. In run r2 each chain holds 1,943 scan flip-flops.
The first flip-flop of chains 0 and 1 is clocked on the falling edge and
shares its shift cycle with the next one, so these two chains shift in 1,942
cycles and chain 2 in 1,943.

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
rising edge and outputs before the next one. In the hand-off timing of run r2
these pins keep at least 2.95 ns of setup and 0.28 ns of hold beyond it at
every corner, and sign-off's timing reports read 0.21 ns of hold at spi_mosi
(fast corner). The setup figure is that of scan_in[0] and scan_in[1],
because the flip-flop at the head of their chain captures on the falling
edge, half a shift cycle before the others. Every other pin keeps at least
11.2 ns of setup. Chains that pass from one clock tree to another go through
lockup latches, which give that hop half a shift cycle of hold. Only shift is
timed as a mode of its own, so capture cycles are run at the shift clock too.
On the board test_mode and scan_en must be tied low, scan_in[2:0] should be
tied low, and scan_out[2:0] can be left open.

Keep-out
--------

A 350 by 350 um keep-out in the core's north-east corner holds the analog
group's process monitor. In run r2 it lies at x 1,629.60 to 1,980.00 um and
y 1,625.40 to 1,976.94 um from the die's south-west corner. The layout blocks
placement and every metal from Metal1 to TopMetal2 inside it, and only the
core ring passes it. The monitor and its own wiring may enter it, and
nothing of tcm_chip does.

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
0.19 ns less slack than the flat chip at the slow corner (run r2). The
asynchronous levels (link_in_ready, irq), rst_n and the path from spi_cs_n
into the core domain are bounded by maximum-delay exceptions in the chip's
constraints, which a Liberty model cannot hold, so the parent sees them
through plain arcs that include the clock tree.

``make check-handoff`` reads the views back: the netlist, the Liberty of each
corner, its SPEF and each mode's SDC in the timer, the LEF's size and pins
against the DEF, and the logic netlist against the full one. It compares the
Liberty model's port slack with the flat chip's at every port with a budget,
and fails where the model reads more than 0.02 ns more or 0.25 ns less. In
run r2 the largest difference was 0.190 ns at the slow corner, 0.118 ns at
typical and 0.079 ns at the fast corner, each on the hold of link_out_valid.

Release 1.2.1
-------------

Release 1.2.1 adds register 0x0F INPUT_MAP and the input symbol map (see the
interface specification). The chip-level views change little, because the
ECO was made on release 1.1's layout with its ports, pins, pin order,
outline and the place of every cell kept. Release 1.2 had the same function
with a larger ECO and is replaced. The figures of release 1.2.1 come from
its layout run r5 (a clean checkout of commit fe29721, the ECO in
build/eco1):

* The outline, pads, bond-pad coordinates, keep-out and supply pads are
  those of release 1.1, and the LEF abstract is the same file.
* Chain 2 holds two more flip-flops, the INPUT_MAP bits, after
  u_core.u_regs.length[16]: the chains hold 1,943, 1,943 and 1,945 scan
  flip-flops and shift in 1,942, 1,942 and 1,945 cycles. The ECO writes its
  chain list to build/eco1/scan_chains.txt.
* The board timing margins of the table above are those of release 1.1.
  The output link's least hold margin is 0.26 ns at the fast corner
  (link_out_data[5]), as in release 1.1; release 1.2 read 0.28 ns, because
  its larger ECO rerouted nets near that path.
* The Liberty models are in handoff/eco1 and read at most 0.190 ns less
  than the flat chip at the slow corner, 0.118 ns typical and 0.079 ns fast,
  on the hold of link_out_valid, as in release 1.1.
* The static drop at 1.25 times the virus power is 4.95 mV on VDD and
  3.64 mV on VSS, as in release 1.1.
* Power at the virus workload is 42.3 mW at the typical corner.

``make eco1-handoff`` writes release 1.2.1's views to build/eco1/handoff under
the same names as release 1.1's, and ``make eco1-handoff-copy`` copies its
LEF and Liberty models to handoff/eco1.

Release 2.0
-----------

Release 2.0 is the ACS width 8 derivative (sign-off level tcm_chip_acs8):
the function, registers, ports, pad order and constraints of release
1.2.1, with the add-compare-select array at eight states a cycle and a
larger die. Its figures come from run d2 (the derivative's build at commit
cb2da2b; runs/2026-12-25_release_2.0.rst),
and its views are built again by the release run from a clean checkout.

* Die: 2,391.0 um square (5,716,881 um2) against release 1.2.1's 2,340.2
  um, with a core of 1,671.0 um. Every pad keeps its side and its place in
  the side's order, but the pads stand at a pitch of 107 um (104 um in
  release 1.2.1), and the first bond-pad centre of each side is 387.0 um
  from the die's corner (384.0 um); the outer bond-pad row is 105.0 um from
  the die edge on all four sides, as before. handoff/acs8/pinout.rst gives
  every bond-pad centre, checked against the layout by ``make pinout``'s
  script; a package or board drawn for release 1.2.1 does not fit.
* Throughput: 7.191 core cycles per 4D symbol (release 1.2.1: 13.05), 19.1 M
  4D symbols or 76.5 M channel symbols a second at 137.5 MHz. The link
  clocks, handshakes and port budgets are unchanged; the decoded bytes
  leave on the same output link at the higher rate, and the bench's virus
  run checks every byte at the full input rate.
* Power at the virus workload: 51.24 mW at the typical corner (release
  1.2.1: 42.3 mW), of which 40.85 mW is core cells and SRAMs on VDD and
  10.39 mW pad cells. The core draws about 34 mA from VDD at the virus power
  and 43 mA at 1.25 times it (release 1.2.1: 28 and 34 mA); size the
  board's decoupling and the VDD supply's limit from the second figure.
* Static drop at 1.25 times the virus power: 5.63 mV (0.47%) on VDD and
  4.40 mV (0.37%) on VSS, 5.63 mV at the worst clock buffer
  (runs/acs8_ir_maps.rst).
* Timing views: handoff/acs8 holds the LEF and the Liberty models at slow,
  typical and fast, made one corner a session as for release 1.1 (``make
  acs8-handoff-copy``). The models read at most 0.187 ns less than the flat
  chip at the slow corner, 0.116 ns typical and 0.078 ns fast, on the hold
  of link_out_data[5] and link_out_valid. The LEF has the same 42 pins at
  the new die's edge. ``make acs8-handoff`` writes the GDS, both netlists,
  the SPEF of each corner and the SDC of each mode to build/acs8/handoff
  under release 1.1's names.
* Ports: no port, direction, pad cell or drive changes. The link ports'
  registers stand within 80 ps of their mean arrival at the slow corner
  (34 ps fast), inside the 300 ps of the board budgets, and sign-off meets
  every port budget in func and bist.
* Scan: three chains of 2,041 flip-flops each (release 1.2.1: 1,943, 1,943
  and 1,945), shifting in 2,040, 2,040 and 2,041 cycles; the chain list is
  build/acs8/scan_chains.txt.
* Memory BIST: the same March C- over all 13 SRAMs, with the same
  registers; it passes on the final netlist in sign-off's gate-level runs.

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells (sign-off level
tcm_chip_acs8). For the chip team nothing changes at the ports: the die, the
pad ring, the pad order and pitch, the registers, the constraints of each
mode and the throughput are release 2.0's, and a package, board or test
program made for release 2.0 serves release 2.1 as it is. The hand-off views
are rebuilt from the layout (handoff/acs8 holds release 2.1.1's, below).

The layout holds 40 groups of spare cells for a later change to the
function that is made in the metal and via layers alone, without new base
layers. handoff/acs8/spares.rst lists every spare by instance, cell and die
coordinates, by region, with the units within 200 um of each group, and the
specification's section Release 2.1 gives the derivation. A group holds two
NAND2, two NOR2, two inverters, two MUX2, an AOI21, an OAI21, an XOR2, a
buffer of size 4 and a scan flip-flop with asynchronous reset, with four
tie-low cells and a tie-high cell that hold every input. All outputs are
open, and the flip-flop is on no clock tree and in no scan chain.

A metal-only change uses them as ECO 1 used new cells:

* The changed logic is synthesised onto the nine spare kinds (make
  acs8-spare-map shows how for ECO 1) and proved equal to the new RTL.
* Each new cell takes a spare of its kind in a group near the logic it
  joins. Its inputs are lifted off the group's tie nets and joined to the
  nets the change needs, and its output is taken where it is read. A
  spare cell that is not used keeps its ties.
* A spare flip-flop's clock pin joins the nearest leaf net of its tree, and
  its scan input and enable join the nearest chain, next to the register
  whose chain it follows, so the chain list grows by one flip-flop.
* The change is routed on the routed database with the wiring of every
  other net kept, and the GDS, netlists, SPEF and views are made again.

Nothing else differs for integration. The scan chains keep their 2,041
flip-flops each, since the spare flip-flops are in none of them. Power at
the virus workload is 52.13 mW at the typical corner (release 2.0: 51.24
mW), the difference being the clock trunk's larger buffers, and the static
drop at 1.25 times that power is 5.92 mV on VDD and 4.47 mV on VSS (run
d3), so the supply figures of release 2.0 still serve. The timing views read
the same pins and arcs with new values.

Release 2.1.1
-------------

Release 2.1.1 is release 2.1 laid out again with the core ring's two
TopMetal2 sides 5.0 um apart, as the kit's rule for wide TopMetal2 lines
asks (release notes, Release 2.1.1). The die, pad ring, pad order and pitch,
bond-pad centres, registers, constraints, throughput and spare groups are
release 2.1's, so everything above serves it as it is. The hand-off views in
handoff/acs8 are release 2.1.1's: the LEF and the spare list are release
2.1's unchanged, and the Liberty views carry the new layout's timing. Power
at the virus workload is 52.15 mW at the typical corner, and the static drop
at 1.25 times that power is 5.94 mV on VDD and 4.48 mV on VSS
(runs/acs8_ir_maps.rst).
