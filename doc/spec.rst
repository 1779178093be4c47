Stratford-TCMD specification
============================

Stratford-TCMD decodes a 64-state 4D-8PSK trellis-coded stream for telemetry
ground receivers. Soft channel symbols (5-bit I and Q) arrive from the
demodulator on a source-synchronous link, four of them form a 4D symbol, two
identical decoder tiles run a block-wise Viterbi decoder on alternate
overlapping blocks, and decoded bytes leave on a second source-synchronous
link. An SPI port sets the rate, the stream length and, from release 1.2, the
input symbol map, and reads status. The chip is built in IHP SG13G2 with a pad
ring and runs its core at 137.5 MHz (7.2727 ns).

The ports and registers as seen from outside are given in the Stratford-TCMD
interface specification, and the board-level use in the Stratford-TCMD
integration notes. The reference model in model/ implements every rule of
the code and the decoder below bit for bit.

The code
--------

Encoder
~~~~~~~

The code is a systematic feedback convolutional code with three input bits
per 4D symbol (x0, x1, x2), 64 states and four coded output bits (z0, z1, z2,
z3). Its parity-check polynomials, in octal with the coefficient of D^0 in
the lowest bit, are

=====  =====  =====  =====
h0     h1     h2     h3
=====  =====  =====  =====
161    012    032    046
=====  =====  =====  =====

so that h0(D) z0(D) + h1(D) z1(D) + h2(D) z2(D) + h3(D) z3(D) = 0, with
z1 = x0, z2 = x1 and z3 = x2. The polynomials h1 to h3 have no D^0 and no D^6
term, so z0 depends only on the state. All branches that leave a state, and
all that enter one, carry the same z0.

We label the state by two 3-bit digits, a high digit ``hi`` and a low digit
``lo``, and number it ``8*hi + lo``. In these digits the encoder is a shift of
one digit per step:

* next ``hi`` = ``lo``
* next ``lo`` bit 0 = lo1 ^ hi0 ^ hi2 ^ x0 ^ x1 ^ x2
* next ``lo`` bit 1 = lo1 ^ lo2 ^ hi0 ^ x2
* next ``lo`` bit 2 = lo0 ^ lo2 ^ hi1 ^ x0 ^ x2
* z0 = lo0, z1 = x0, z2 = x1, z3 = x2

The encoder starts in state 0. The digits are a linear change of coordinates
of the observer canonical form of the parity-check equation. With that form's
state bits s1 to s6 (s1 = z0 of the current step), hi = (s6, s2 ^ s5,
s1 ^ s2 ^ s3) and lo is the same map applied to the next state without input,
bit 0 first. The model builds both forms and checks that they give the same
code.

The digit form makes the trellis a radix-8 butterfly. The predecessors of
state (g, j) are the eight states (k, g), k = 0 to 7, one from every group of
the step before, and all eight states (g, 0) to (g, 7) of group g share them.
The input that leads from (k, g) to (g, j) is

  x = Mx^-1 (j ^ Mlo g ^ Mhi k)

where Mlo, Mhi and Mx are the three 3x3 matrices of the equations above.
Mx^-1 maps j = 0 to 7 to x = 0, 2, 5, 7, 3, 1, 6, 4. The subset label of that
branch is z = 2*x + (g & 1), with z0 in bit 0.

4D mapping
~~~~~~~~~~

A 4D symbol is four 8PSK channel symbols c0, c1, c2, c3 in the order in which
they arrive. Point p (0 to 7) lies at p x 45 degrees. The twelve label bits
map to the point vector (p0, p1, p2, p3) by addition modulo 8 of these
generators:

======  ==============  ======  ==============
bit     generator       bit     generator
======  ==============  ======  ==============
z0      (0, 0, 0, 1)    u4      (0, 0, 0, 4)
z1      (0, 0, 1, 1)    u5      (0, 0, 4, 4)
z2      (0, 1, 0, 1)    u6      (0, 4, 0, 4)
z3      (1, 1, 1, 1)    u7      (4, 4, 4, 4)
u0      (0, 0, 0, 2)
u1      (0, 0, 2, 2)
u2      (0, 2, 0, 2)
u3      (2, 2, 2, 2)
======  ==============  ======  ==============

The coded bits z select one of 16 subsets, which differ in the parity of the
coordinates. The uncoded bits select a point inside the subset.

Rates
~~~~~

The rate sets the number of uncoded bits n = 5, 6, 7 or 8 and so the bits per
4D symbol b = n + 3.

=========  ================  ====  ====  ==========================
RATE code  bits per channel  n     b     uncoded bits in use
=========  ================  ====  ====  ==========================
0          2.0               5     8     u3 to u7
1          2.25              6     9     u2 to u7
2          2.5               7     10    u1 to u7
3          2.75              8     11    u0 to u7
=========  ================  ====  ====  ==========================

Uncoded bits that are not in use are 0. The information word of one 4D
symbol is w[b-1:0], with w[2:0] = x[2:0] and w[3+m] = u(8-n+m) for m = 0 to
n-1. The user bit stream is w of step 0 from bit 0 up, then w of step 1, and
so on. Bytes are formed from this stream with the first bit in byte bit 0.

Metrics
~~~~~~~

Each channel symbol carries I and Q as 5-bit two's complement numbers
(-16 to 15). The projection of the received value on point p is

====  ===============  ====  ===============
p     projection       p     projection
====  ===============  ====  ===============
0     16 I             4     -16 I
1     11 (I + Q)       5     -11 (I + Q)
2     16 Q             6     -16 Q
3     11 (Q - I)       7     11 (I - Q)
====  ===============  ====  ===============

and its point metric is m(p) = (352 - projection) >> 4, an integer from 0 to
44. Smaller is better. For each coordinate k and residue r = 0 to 3 the pair
metric is b_k(r) = min(m_k(r), m_k(r + 4)).

The subset metric of subset z is

  M(z) = min over v in V of sum over k of b_k((base_k(z) + 2 v_k) mod 4)

where base(z) is the point vector of z with all uncoded bits 0, and V is the
set of bit-1 patterns (v0, v1, v2, v3) that the scale-2 uncoded bits in use
can make: all 16 patterns at 2.75, the span of (0,0,1,1), (0,1,0,1) and
(1,1,1,1) at 2.5, the span of (0,1,0,1) and (1,1,1,1) at 2.25, and
{(0,0,0,0), (1,1,1,1)} at 2.0. M(z) is the minimum of the point metrics over
every point of the subset at that rate. Because the two points of a pair are
antipodal, a pair metric is at most 22 and M(z) at most 88 (7 bits).

An erased 4D symbol (padding) has M(z) = 0 for every z.

Distances and error rates
~~~~~~~~~~~~~~~~~~~~~~~~~

A search over all polynomials with this butterfly structure picked these.
With points on the unit circle, an odd difference in one coordinate costs at
least 2 - 2 cos 45 degrees = 0.5858 of squared distance. Every error
event has at least six odd coordinate differences, so the coded squared
distance is 6 x 0.5858 = 3.5147 at every rate. Parallel transitions differ
in uncoded bits only. While u0 is unused the closest pair differs by 180
degrees in one coordinate or by 90 degrees in two, 4.0 apart, and at 2.75
bits per channel symbol u0 moves one coordinate by 90 degrees, 2.0 apart.
The free distance is the smaller of the two.

The model checks these figures with a shortest-path search over pairs of
trellis paths. The run of ``python3 model/check_model.py`` on the model of
commit b1a435e (4 processes, 60 s, no check failed) gave these distances:

=========  =====================  ===========  ===========  ==========
RATE code  bits per channel       coded d2     parallel d2  free d2
=========  =====================  ===========  ===========  ==========
0          2.0                    3.5147       4.0          3.5147
1          2.25                   3.5147       4.0          3.5147
2          2.5                    3.5147       4.0          3.5147
3          2.75                   3.5147       2.0          2.0
=========  =====================  ===========  ===========  ==========

The same run measured the bit-error rates below. Each point decodes 100
blocks (17,600 steps) of random information bits through the model's block
decoder, and through a plain Viterbi decoder over the whole stream for
comparison. The channel places point p at 15 (cos p x 45 degrees,
sin p x 45 degrees) on the I/Q grid, so Es is 225, adds Gaussian noise of
variance 225 / (2 Es/N0) to each of I and Q, rounds to the nearest integer
(halves up) and clips to -16 to 15. The noise is seeded, so the run repeats
exactly.

=========  ============  ==========  ==================
RATE code  Es/N0 (dB)    BER         BER, whole-stream
                                     Viterbi
=========  ============  ==========  ==================
0          7.0           6.69e-02    6.70e-02
0          9.0           5.21e-03    5.21e-03
0          10.0          6.82e-04    6.82e-04
1          8.0           7.89e-02    7.89e-02
1          10.0          3.88e-03    3.81e-03
1          11.0          1.64e-04    1.64e-04
2          9.0           7.03e-02    7.01e-02
2          10.0          1.78e-02    1.77e-02
2          11.0          1.39e-03    1.39e-03
3          10.0          1.00e-01    1.01e-01
3          11.0          2.65e-02    2.63e-02
3          12.0          1.14e-03    1.13e-03
=========  ============  ==========  ==================

The block scheme (32 warm-up and 48 traceback steps) costs nothing that this
run can resolve. Note that the smallest error rates rest on a few tens of bit
errors (about 26 at 1.64e-04), so they are uncertain by tens of percent. The
largest path-metric spread seen in the run was 36, far below the 512 that the
modular compare allows.

The decoder
-----------

Blocks
~~~~~~

The stream is cut into blocks of 256 trellis steps (4D symbols). Block k
covers steps 176k - 32 to 176k + 223. Its local address a = step - 176k + 32
runs from 0 to 255. Addresses 0 to 31 are warm-up, 32 to 207 are the output
steps 176k to 176k + 175, and 208 to 255 are traceback steps. Consecutive
blocks overlap by 80 steps, and each step of an overlap is written into both
tiles. Even blocks go to tile 0 and odd blocks to tile 1. A block is decoded
once its address 255 is loaded, so each complete block of an endless stream
leaves without waiting for more input.

Block 0 has no warm-up. It holds addresses 32 to 255 (steps 0 to 223), and
its add-compare-select pass starts at address 32 from the known zero state.

Stream length
~~~~~~~~~~~~~

The host writes the stream length L in channel symbols before the stream
starts. A stream has N = ceil(L / 4) steps. When L is not a multiple of four,
the missing channel symbols of the last step are erased coordinates, whose
point metrics are all 0. L = 0 means an endless stream.

After the last real step, the splitter pads the stream with erased steps up
to step 176K + 223, where K = floor((N - 1) / 176) is the last block that
holds an output step. This completes block K and, where it overlaps, block
K - 1, so every block that holds an output step is decoded in full.

The chip sends ceil(N * b / 8) bytes for the stream. The bits of the padded
steps beyond step N - 1 are not sent. The slot still holds the decoded padding
bits, and the link transmitter clears the unused high bits of the last byte.
In a partial last step the bits carried only by erased coordinates come out of
the tie rules. Every block but the last sends 22b bytes (176 steps of b bits).

After L channel symbols have been accepted, link_in_ready stays low until the
host starts a new stream with the datapath soft reset.

Input symbol map
~~~~~~~~~~~~~~~~

Some demodulators deliver the spectrum inverted, with Q negated, or deliver I
and Q exchanged. From release 1.2 the register INPUT_MAP undoes either before
decoding. The splitter maps each channel symbol as it pops it from the input
FIFO, before the symbol enters the step word. SWAP_IQ exchanges I and Q
first, and NEGATE_Q then negates the new Q:

  (a, b) = SWAP_IQ ? (Q, I) : (I, Q),   I' = a,   Q' = NEGATE_Q ? -b : b

The value +16 has no 5-bit code, so -(-16) is taken as +15, one step short of
the true value. NEGATE_Q alone undoes a negated Q (the inverted spectrum), and
SWAP_IQ alone undoes exchanged I and Q. The order of the two matters only with
both set. The chip then computes (Q, -I), which undoes a source that negated Q
and then exchanged I and Q. For example, the ideal point 2 at (0, 15) arrives
as (0, -15) from a source that negates Q and as (-15, 0) from one that also
exchanges I and Q afterwards, and maps 2 and 3 return these to (0, 15).

==========  ==========  ==========  ==========  ==========
received    map 0       map 1       map 2       map 3
==========  ==========  ==========  ==========  ==========
(7, -3)     (7, -3)     (-3, 7)     (7, 3)      (-3, -7)
(-16, 4)    (-16, 4)    (4, -16)    (-16, -4)   (4, 15)
(5, -16)    (5, -16)    (-16, 5)    (5, 15)     (-16, -5)
==========  ==========  ==========  ==========  ==========

The erased coordinates that the splitter adds at the end of a finite stream
are not mapped. They keep I and Q at 0 and their erased flags. The symbol
buffers hold the mapped symbols, so the reslicer sees what the metrics saw.
With INPUT_MAP at 0 the chip behaves exactly as release 1.1.

Symbol buffers
~~~~~~~~~~~~~~

A tile loads a block into whichever of its two symbol buffers is free, while
it decodes the block in the other. Each word holds one step at the block's
local address:

=======  ==================================================
bits     content
=======  ==================================================
9:0      coordinate 0, I in bits 4:0 and Q in bits 9:5
39:10    coordinates 1 to 3, in the same form
43:40    erased flags, bit 40 + k for coordinate k
44       1 in every word of block 0
46:45    k mod 4 for block k, the block's reorder slot
47       0
=======  ==================================================

An erased coordinate has its flag set and I and Q at 0. In a partial last
step with r = L mod 4 real channel symbols, coordinates r to 3 are erased,
so its flags read 1110, 1100 or 1000 for r = 1, 2 or 3. A padding step has
all four flags set, and every other step has none.

A block is loaded only if it holds an output step, so no block after block K
is loaded, and address 32 of every loaded block holds a step of the stream.
A stream of 176 steps or fewer, however short, loads block 0 alone.

Between two loads a buffer is read in two passes and at no other time. The
add-compare-select pass reads every address once, in ascending order, from
the block's first address (0, or 32 in block 0) up to 255. The reslicer then
reads addresses 207 down to 32, one for each output step of the traceback.
Nothing is read after address 255 of the first pass until the reslicer reads
address 207. A soft reset can cut either pass short, and the buffer is then
loaded again before its next read.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 10-bit unsigned numbers compared modulo 1024: metric A is
better than B when (A - B) mod 1024 is 512 or more. Every state is reached
from the best state of two steps earlier by two branches of at most 88 each,
so the 64 metrics spread by at most 176 and the candidates of one step by at
most 264, and the modular compare is exact.

For each step and each state (g, j), the eight candidates are PM(k, g) +
M(z(k, g, j)) for k = 0 to 7. The smallest wins. On equal candidates the lower
k wins. The winner's k is the state's 3-bit decision.

Every block starts with all path metrics 0. In block 0, in the first step only
the candidate from state 0 is valid, and in the second step only candidates
whose predecessor has hi = 0. An invalid candidate loses to every valid one.
In the first step groups 1 to 7 have no valid candidate at all, and their
states take decision 0 and the k = 0 candidate's metric. No path through them
can win later. From the third step on all candidates are valid. For a warm-up
block all states are equally likely at the start.

The array processes one group g (states (g, 0) to (g, 7)) per cycle at
ACS_WIDTH 8, and groups 0 to 7 in order, so a step takes 8 cycles. At
ACS_WIDTH 4 a group takes two cycles, states j = 0 to 3 and then 4 to 7, and a
step takes 16.

Metric storage and the late candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 metrics sit in an 8 x 8 register array R[row][col]. Steps alternate
between two phases. At the start of an A step, state (hi, lo) is at
R[hi][lo]. Group g reads its predecessors (k, g) from column g and writes its
results (g, j) into column g, row j, so after the step state (hi, lo) is at
R[lo][hi]. A B step reads group g's predecessors from row g and writes its
results into row g, which restores the A layout. The first step of a block is
an A step.

A group's add-compare-select takes two cycles from metric read to metric
write: the first reads the predecessors and adds the subset metrics, the
second compares, selects and writes. Each column (A step) or row (B step) is
read exactly once per step, in the cycle of its group, and is written by the
same group two cycles later, so no metric is overwritten before it is read.
Group 0 of a step needs element (row 7, col 0) (A step) or (row 0, col 7)
(B step), which the last group of the step before writes at the end of the
very cycle in which group 0 reads. That candidate, k = 7, is therefore taken
late: its add and its final compare happen in the second cycle, from the
metric register, while the other seven go through the first cycle. Because it
has the highest k, it wins the final compare only when it is strictly
better. Every other read of a step finds its element written at least one
cycle earlier. The RTL asserts this, and at ACS_WIDTH 4 no late candidate is
needed, because the last group writes state j = 0 in its first cycle. The
RTL takes the k = 7 candidate in the second cycle for every group and at both
widths, so that one structure serves all groups; the second cycle compares
the best of k = 0 to 3, the best of k = 4 to 6 and k = 7.

Decisions
~~~~~~~~~

Decision bank j (0 to 3) holds, at the block's local address, the decisions
of states 16j to 16j + 15, that is groups 2j and 2j + 1. The decision of state
n sits at bits 3(n - 16j) + 2 down to 3(n - 16j). A bank is written once per
step, after its second group.

Traceback
~~~~~~~~~

After the last step of a block the start state is the state with the
smallest final metric, the lowest state number on a tie. The traceback walks
from address 255 down to 32 at two cycles a step. At address a, with current
state (g, j), it reads decision d from bank g >> 1, takes the branch from
(d, g) to (g, j) with input x and subset z = 2x + (g & 1), and moves to state
(d, g) at address a - 1. At addresses 207 down to 32 the branch is an output
step: x gives w[2:0], and the reslicer decides the uncoded bits.

Reslicing
~~~~~~~~~

The reslicer reads the step's 4D symbol from the symbol buffer again and
picks the best point of the decided subset z at the current rate. It takes
the pattern v in V with the smallest sum (on a tie the smallest v read as the
number v0 + 2 v1 + 4 v2 + 8 v3), and for each coordinate the point r + 4t of
the residue r = (base_k(z) + 2 v_k) mod 4 with t = 1 only when m_k(r + 4) <
m_k(r). The uncoded bits are those of the label that maps to the chosen
points. An erased symbol gives v = 0 and t = 0.

Packing and reorder
~~~~~~~~~~~~~~~~~~~

Output step i of a block (i = a - 32, 0 to 175) holds block bits i*b to
i*b + b - 1. Bit q of a block is bit q mod 32 of word q / 32 of its slot, so
byte n of the block is bits 8(n mod 4) + 7 to 8(n mod 4) of word n / 4. The
packer receives the steps from i = 175 down to 0 and writes the slot from its
top word down. Block k goes to slot k mod 4 of the reorder buffer.

The link transmitter reads slot k mod 4 for block k and sends its bytes from
byte 0 up, 22b bytes a block, and stops at the stream's last byte.

Throughput
~~~~~~~~~~

At ACS_WIDTH 8 a block takes 2,048 cycles of add-compare-select (1,792 for
block 0, which has no warm-up), the start-state search, and 448 cycles of
traceback (224 steps at two cycles). The ACS and the traceback of one tile
do not overlap, because the four decision banks hold one block. Both tiles
together deliver 352 output steps per tile period, so one 4D symbol per 7.5
cycles needs a tile period of at most 352 x 7.5 = 2,640 cycles. At 137.5 MHz
that is 18.3 M 4D symbols or 73 M channel symbols a second.

That leaves 2,640 - 2,048 - 448 = 144 cycles a block for the pipeline fill,
the start-state search and the hand-over from ACS to traceback. A stall cycle
per step would not fit. It would make a step 9 cycles and a block
2,304 + 448 = 2,752 cycles, or 7.82 cycles per 4D symbol, which is why the
late candidate is taken in the second cycle.

At ACS_WIDTH 4 a step takes 16 cycles and a block 4,096 + 448 = 4,544 cycles
plus the search, about 12.9 cycles per 4D symbol. The target scales with the
width to 15 cycles per 4D symbol. The first synthesis sets the width, and the
target of that width is the one that the sustained run of the testbench
(``FIGURE cycles_per_symbol``) must meet.

The first synthesis of the complete RTL gave 31,825 cells at ACS_WIDTH 4 and
38,327 at 8, so the width is 4, the count nearest the planned 30,000
instances (record 2026-12-23 in runs/). At width 4 the tile's unit testbench
measured a tile period of 4,594 cycles, and the chip's sustained run
measured 13.05 cycles per 4D symbol, 10.5 M 4D symbols or 42 M channel
symbols a second at 137.5 MHz.

The input link carries up to 100 M channel symbols a second, more than the
tiles take, so the tile period sets the throughput and link_in_ready holds
the demodulator back.

Clocks and resets
-----------------

Clocks
~~~~~~

=============  =============================  ===========================
clock          source                         period
=============  =============================  ===========================
core_clk       core_clk pad                   7.2727 ns (40 ns in shift)
link_clk       link_in_clk pad                10 ns
link_out_clk   link_out_clk pad, forwarded    10 ns
spi_clk        spi_sck pad                    50 ns or more
=============  =============================  ===========================

The clocks are mutually asynchronous. Every crossing uses one of four
structures: the input FIFO (Gray pointers), the reorder buffer (a Gray count
of finished slots one way and of freed slots the other), the SPI request and
acknowledge toggles with two-flop synchronizers, and reset synchronizers.

Clock structure
~~~~~~~~~~~~~~~

core_clk enters at its south pad and reaches every core register within
3.5 ns of the pad, with at most 0.6 ns of skew between registers. The SRAM
clock pins are taken from a point of the tree about 0.5 ns ahead of their
read and write registers. The early macro clock adds 0.5 ns to the read path
and to the hold at the macro inputs, and takes 0.5 ns from the setup of
those inputs, which come straight from registers. The 0.6 ns skew limit
applies to registers, and the macro clock pins are held to their offset
instead.

In shift the link and SPI registers take core_clk through the test clock
muxes, so the skew limit then covers them too. The link tree is shorter than
the core tree, and a buffer after the link test mux lengthens it (shift skew
was 0.619 ns at the slow corner without it, run s8).

Each ACS cell's clock gate drives a small tree of its own, ten registers
across the ACS band. The tree builder sizes those trees' inverters for the
placement's wire estimate, and the routed wires load the weak ones more, so
these registers were the late end of the skew (0.629 ns at the slow corner
in run r1). The ECO stage therefore reads the skew among registers on the
routed wires and, while it is over 0.5 ns, makes the buffers and inverters
below size 4 on the late registers' clock paths size 4: 15 cells in run r2,
which took the skew to 0.500 ns at the slow corner in every mode (0.294 ns
typical, 0.174 ns fast) and the insertion delay to 2.50 ns.

link_clk enters at the west pad and is balanced from one root over the whole
die, about 2 ns of tree, because its port registers sit at the west pads
(input link) and at the east pads (output link). Every port register lies
within 300 ps of the mean clock arrival of the port registers. link_out_clk
leaves from the same branch as the output registers, so the output data and
the forwarded clock see the same tree.

spi_clk enters at its south pad and stays local to the SPI slave near the
south pads.

The clock cells sit behind wrappers:

* Test clock muxes (clock_mux) put link_clk and spi_clk on core_clk while
  test_mode is 1, ahead of the link and SPI trees.
* A glitch-free clock mux (clock_mux_glitchfree) drives both B_CLK and
  B_BIST_CLK of the reorder SRAM. It selects link_clk, or core_clk while BIST
  tests port B, because the macro's Liberty times B_DOUT from B_CLK only.
  A_CLK and A_BIST_CLK of every macro share one clock net.
* Clock gates (clock_gate, sg13g2_slgcp_1) sit in the SRAM wrappers and under
  the tile control. scan_en opens all of them in test mode. The tree is built
  through them, and their pins count as tree pins for slew and IR drop.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 14

   * - reset
     - effect
     - minimum length
   * - rst_n low
     - The whole chip, asynchronously. Core and link are released through
       two-flop synchronizers, and CTRL comes out with the soft reset set.
     - 40 ns
   * - CTRL soft reset
     - Splitter, tiles, input FIFO, reorder buffer, link receiver and
       transmitter in both domains. Registers, BIST result flags and SPI
       keep their state.
     - two SPI frames
   * - spi_cs_n high
     - Bit counter and shift register of the SPI slave.
     - one spi_sck period

The datapath is in reset while either its core part or its link part is. The
core part holds its reset after CTRL is cleared until the link part has
acknowledged the reset through a synchronizer, and the link part leaves reset
two link cycles after the core part. Neither port of the input FIFO or the
reorder buffer transfers until both sides have left reset, and link_in_ready
and link_out_valid are low while the datapath is in reset. The link part
asserts its reset through its reset synchronizer without a clock edge, so the
acknowledge returns within three core cycles even when link_clk has stopped.

After rst_n rises the SPI front end stays in reset until spi_cs_n has been
high, so a frame that the reset cut is ignored. The core domain follows
spi_cs_n through a synchronizer during rst_n too, so a frame whose spi_cs_n
falls as rst_n rises or later is served, the first access after the reset. A
frame whose spi_cs_n fell 16 ns or more before rst_n rose is ignored, because
the synchronizer has then seen spi_cs_n low a core cycle before the core
leaves reset (one core period, the 7.27 ns bound of spi_cs_n to the
synchronizer and 0.6 ns of skew). In between, the frame is either ignored or
served whole. A frame that is served is released by rst_n within 9.85 ns,
before its first rising spi_sck edge, provided that the host raises spi_sck
no earlier than half a period (25 ns) after spi_cs_n falls.

The minimum lengths follow from what each reset must clear:

* rst_n asserts asynchronously and clears every flop at once, so it needs no
  clock edge. It only has to reach every reset pin through its pad and tree,
  which the constraints bound to 10 ns (20 ns in test mode). 40 ns covers that
  bound four times over (twice in test mode) and is one period of the shift
  clock. On release each domain leaves reset through its two-flop
  synchronizer, two edges of its own clock after rst_n rises, and a domain
  whose clock is stopped stays in reset until the clock starts.
* A soft reset spans at least two SPI frames, the write that sets it and the
  write that clears it, so it lasts at least the 16 periods of the second
  frame (800 ns, about 110 core cycles at 20 MHz). The round trip to the link
  part and back takes two or three cycles of each clock, far less, and the
  core part holds its reset until the acknowledge has come in any case. Every
  pipeline, FIFO pointer and synchronizer of both domains is therefore clear
  when the datapath starts.
* spi_cs_n high clears the front end asynchronously and releases it at its
  falling edge, which is timed against spi_clk like the other SPI inputs.
  One spi_sck period gives the clear time to reach every flop of the front
  end before the next frame's first rising edge.

Budgets and margins
-------------------

Timing is closed at the slow corner (1.08 V, 125 C) for setup and hold and
at the fast corner for hold, with these margins in every mode:

======================  ==============================================
item                    budget
======================  ==============================================
setup uncertainty       3% of each period: 0.218 ns core, 0.3 ns link,
                        1.5 ns SPI, 1.2 ns shift
hold uncertainty        50 ps
on-chip variation       5% early and late on cells and nets
signal layers           Metal1 to Metal5
======================  ==============================================

The sections below derive the sizes and margins that the design rests on.
They use the kit's figures at the slow corner and the estimates of this
specification, and none of them is a measured result of this design.

SRAM read path
~~~~~~~~~~~~~~

The macro's clock-to-output is 5.26 ns at the slow corner, 5.52 ns with the
5% late derate. Of a 7.27 ns cycle the setup uncertainty takes 0.22 ns, which
leaves about 1.5 ns for the wire to a register and its setup, about 1.3 ns of
slack once the setup is counted. No logic fits there, so every SRAM output
goes straight into the wrapper's read-data register, placed at the pins, and
every SRAM input comes from a register. The early macro clock adds its
0.5 ns to this slack.

SRAM input hold
~~~~~~~~~~~~~~~

A_DIN needs about 1.08 ns of hold at the slow corner, while a register's
clock-to-output is about 0.33 ns. The early macro clock covers 0.5 ns of the
gap. The rest, with the 5% early derate and the 50 ps hold uncertainty, comes
to about two delay cells a pin. A single-port macro has 59 inputs on its
functional side (48 data, 8 address, 3 enables) and as many on its BIST side,
and the two-port macro about 108 on both ports, so about 1,500 inputs are
driven with the bit masks tied high. At about 15 um2 a delay cell
(sg13g2_dlygate4sd1_1 is 14.5 um2) two cells a pin take about 45,000 um2,
which the area estimate carries as 50,000 um2. Driven masks would add 1,280
pins and take the total to about 80,000 um2, so the masks are tied high
wherever whole words are written. The BIST data inputs are driven by a few
shared nets, which needs fewer delay cells still.

ACS timing
~~~~~~~~~~

A group's add-compare-select takes two cycles from metric read to metric
write, because the next step reads those metrics in rotation (Metric storage
and the late candidate). The first cycle holds the read of seven predecessor
metrics through the row or column select, the select of their subset metrics
and seven 10-bit adds. The second holds the compare tree of those seven (three
levels of modular compares), the late candidate's add from the metric
register in parallel with it, one last compare and the write. Each cycle has
7.27 - 0.22 = 7.05 ns, about 20 gate levels of the kit's cells at the slow
corner. The second cycle is the tighter one.

If the late-candidate path cannot meet timing, the fallback keeps a stall
cycle per step (9 cycles a step) and starts the next block's ACS 160 cycles
into the current traceback. The traceback reads address a at 2 (255 - a)
cycles after its start, and the next ACS writes it at least 160 + 9a cycles
after that start, which is later for every a of 32 and up (448 against 446
at a = 32). The traceback never reads addresses below 32. A block then takes
2,304 + 160 cycles plus the search, within the 2,640 of the throughput
target.

Traceback timing
~~~~~~~~~~~~~~~~

A traceback step takes two cycles, from the registered decision read to the
next bank address. The macro takes the address at one edge and the wrapper's
register captures the word at the next. In the second cycle the decision d is
picked from the 48-bit word (one of 16 states of 3 bits, chosen by g & 1 and
j). It gives the next state (d, g) and so the next bank, d >> 1. The enable of
that bank reaches the macro pins before the edge after that, with
the macro clocked 0.5 ns early, which leaves about 7.27 - 0.22 - 0.5 =
6.5 ns, less the macro's setup, for a 16-to-1 select of three bits and a
two-bit decode. This is the one combinational path from a read register to a
macro input, and it needs no second stage, so a step stays at two cycles.

Input link
~~~~~~~~~~

The demodulator's data and valid change between 0 and 4.5 ns after the rising
edge of link_in_clk at the pins, and the input registers at the west pads
capture them at the next rising edge. That edge reaches the registers through
the clock pad and the link tree, about 2 ns after it reaches the pin, so setup
has 10 - 4.5 - 0.3 = 5.2 ns, plus those 2 ns, for the data pad and its short
wire. Hold has the opposite sign. The data may change right at the edge and
arrive after its pad only, while the clock still needs its pad and tree, so
the 11 inputs take hold delay of about the tree's delay at the fast corner,
which the setup margin pays for easily.

Output link
~~~~~~~~~~~

The receiver needs data and valid 4.0 ns before the next rising edge of
link_out_clk at the pins and 0 ns after it. The output registers launch on
the rising edge of link_clk, and link_out_clk leaves from the same branch
through the same kind of pad (sg13g2_IOPadOut16mA), so at the pins the data
trail the clock only by the registers' clock-to-output and their wire, a few
hundred ps. Setup has 10 - 4.0 - 0.3 = 5.7 ns for that offset. Hold is met
because the data always trail the clock edge that launched them. A forwarded
clock taken from the root would add the spread of the branches, up to 300 ps,
to both checks.

link_in_ready
~~~~~~~~~~~~~

Timed against link_in_clk like the output link, link_in_ready would have
10 - 0.3 - 4.0 = 5.7 ns from the clock pad to the demodulator's pin. The
output pad takes 3.4 ns at 5 pF at the slow corner (3.57 ns derated), and the
clock pad and the register about 0.5 ns, which leaves about 1.5 ns for a link
tree that reaches the east pads and is about 2 ns long. Setup would fail by
0.3 to 0.5 ns. link_in_ready is therefore a registered level that the
demodulator synchronizes. It is bounded by a 10 ns maximum delay to its pad
and has no port budget.

SPI
~~~

The host's side of each SPI pin takes 40% of the 50 ns period, 20 ns. The
host changes spi_mosi and spi_cs_n within 20 ns after the falling edge of
spi_sck, and the chip samples them at the next rising edge, which leaves
25 - 20 - 1.5 = 3.5 ns for the pad and the wire to the register. spi_miso is
launched on the rising edge of spi_sck, and the host samples it on the next
rising edge with 20 ns of setup, which leaves 50 - 20 - 1.5 = 28.5 ns for
the clock pad, the SPI tree, the register and the output pad (3.4 ns at
5 pF). A falling-edge launch would leave that path the inputs' 3.5 ns, less
than the output pad alone with the clock pad and tree in front of it. A read
frame has a dummy byte between address and data, and its eight periods
(400 ns, 55 core cycles) cover the request toggle into the core domain, the
register read and the acknowledge back, each with its two-flop synchronizer.

Input FIFO depth
~~~~~~~~~~~~~~~~

The input FIFO holds 32 channel symbols. link_in_ready falls while 16 entries
are still free, and those 16 absorb the symbols that arrive before the
demodulator stops:

=============================================  ==============
step                                           link cycles
=============================================  ==============
ready register, from the FIFO count            1
pad and board, bounded to 10 ns                1
demodulator's two-flop synchronizer            up to 3
stopping latency of the demodulator            8
=============================================  ==============

That is 13 cycles against 16 free entries, with 3 to spare for the input
register and the write. The other 16 entries keep the tiles fed while the
demodulator starts again. At full rate the tiles take a channel symbol every
1.875 core cycles (13.6 ns), so 16 entries last about 220 ns, 22 link
cycles, longer than the restart through the same synchronizer and the Gray
pointer crossing.

Reorder capacity
~~~~~~~~~~~~~~~~

The reorder SRAM holds four slots of 64 words, one block a slot. A block
needs 22b bytes, at most 242 bytes or 61 words at 2.75 bits per channel
symbol. At 7.5 cycles per 4D symbol and 11 bits a step the output is
18.3 M x 11 / 8 = 25 MB/s, while the link side sends one byte per link cycle,
100 MB/s. A slot is therefore sent in 2.42 us, and the two blocks of a tile
period (19.2 us) keep the link side busy a quarter of the time. Two slots are
written at a time (one per tile) and the other two are waiting or being
sent, so a slot is free again long before a tile needs it, and the tiles need
not wait at full rate. A tile that finds its slot busy holds its traceback
until the slot is free.

Floorplan
---------

The die is square, with 16 pads a side, corner cells, seal ring and fill.
The 64 pads are 38 signal pads, six core VDD, six core VSS, seven IOVDD and
seven IOVSS. The order of the pads on each side is given in the pinout table.

=====  =================================================  ====================
side   signal pads                                        core supply pairs
=====  =================================================  ====================
west   input link: link_in_clk, link_in_valid,            one, south half
       link_in_i, link_in_q, link_in_ready (13)
east   output link: link_out_clk, link_out_valid,         one, south half
       link_out_data (10)
south  core_clk, rst_n, spi_sck, spi_cs_n, spi_mosi,      two
       spi_miso, irq (7)
north  test_mode, scan_en, scan_in, scan_out (8)          two, west half
=====  =================================================  ====================

A 350 x 350 um keep-out in the core's north-east corner holds the process
monitor. It is a placement and routing blockage on every layer, and only the
core ring passes it. No core supply pad stands next to it, because its
current would have to go round the keep-out to reach the tiles.

Area
~~~~

The core is sized for 52% utilization of what the SRAMs, their 10 um halos
and the keep-out leave, from the cell area of the frozen RTL's first complete
route.

=================================================  ==============
item                                               area (um2)
=================================================  ==============
standard cells, routed (run s9, fill left out)     719,771
cells at 52% utilization                           1,384,175
13 SRAMs, their halos inside the core, keep-out    1,241,332
core at 52%                                        2,625,507
=================================================  ==============

The SRAMs take 946,500 um2 and the keep-out 122,500 um2. The halos add what
lies inside the core, since the outer strips stand on the core's edge.

That is a square core of 1,620.3 um. Each side of the die adds the 40 um gap
to the pads, the 180 um pad cells, the 70 um bond pads outside them and the
70 um that the layout settings allow for the seal ring, 360 um a side, which
gives a die of 2,340.3 um and 5,477,004 um2, just over the die-area target
of 5,477,000 um2. The layout therefore sets the core side to 1,620.2 um, a
die of 2,340.2 um square and 5,476,536 um2. The rows fill 1,614.06 um of the
core's height (427 rows of 3.78 um from the core's south edge) and 1,620.0
um of its width (3,375 sites of 0.48 um), 2,614,777 um2. The 16 pads of a
side (80 um each) take 1,280 um of the 1,700.2 um between the corner cells,
so the die is set by the core and not by the pads.

The utilization check divides the cell area (fill, decap and pad cells left
out) by the row area less the SRAMs, their halos and the keep-out, and holds
the final layout to 52% with an allowance of one and a half points (about
20,000 um2). The 52% rests on run s9, whose cell area includes that run's
repair buffers and 857 hold cells (9,448 um2). A new layout repairs and fixes
hold on paths of other lengths, so its cell area differs by that much
without any change of the RTL. On the rows of the new core, which stop 6.1
um short of its north edge, run s9's cells alone would read 52.4%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c89ae8b. After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

The first complete route of the frozen RTL (run s9, flow of commit 0244fc5)
has 719,771 um2 of standard cells (fill left out), 48.9% of the 1,471,368
um2 that its 1,650 um core left beside the SRAMs, their halos and the
keep-out. The outline above follows from that figure, and the die-area
target of 5,477,000 um2 in the specification's limits is this outline.

Regions
~~~~~~~

.. code-block:: text

      north: test pads, core supply pairs in the west half only
     +------------------------------------------+------+---------+
     | tile 1  dec0 | dec1      pins south      |      | keep-   |
     |         ACS array, metrics, traceback    |      | out     |
     |         dec2 | dec3      pins north      |   free area    |
     |         control, reslicer, packer    ->  (symbol band east)|
     |         sym0 | sym1      pins north      |                |
     +---------------------+--------+-----------+----------------+
     | link rx, input FIFO | BIST   |     reorder SRAM           | east pads
     | splitter            |        | reorder band, link tx      |
     +---------------------+--------+-----------+----------------+
     | tile 0  sym0 | sym1      pins south      | reorder, link tx|
     |         control, reslicer, packer    ->  (symbol band east)|
     |         dec2 | dec3      pins south      |   passage      |
     |         ACS array, metrics, traceback -> (ACS band east)  |
     |         dec0 | dec1      pins north      | SPI, registers,|
     |                                          | reset, clocks  |
     +------------------------------------------+----------------+
      south: core_clk, rst_n, SPI, irq, core supply pairs

The table gives the placement regions, in core coordinates (origin at the
south-west corner of the rows). Every region is exclusive: the cells of its
units stay inside it and other cells stay out.

==================  ==================================  ==========================
region              x and y (um)                        contents
==================  ==================================  ==========================
keep-out            1,269.6 to 1,620.0, 1,262.5 up      blockage on every layer,
                                                        only the core ring passes
u_tile0_acs         20 to 1,610, 118.8 to 369.5         ACS array, subset metrics,
                                                        decision-bank wrappers,
                                                        traceback
u_tile0_symbol      20 to 1,610, 488.3 to 573.3         tile control, reslicer,
                                                        packer, symbol-buffer
                                                        wrappers, tile registers
u_top_west          20 to 700, 702.0 to 912.0           link receiver, input FIFO,
                                                        splitter
u_top_bist          700 to 897.2, 752.0 to 912.0        BIST controller
u_top_east          897.2 to 1,610, 702.0 to 752.0      reorder buffer, link
                    and 1,303.0 to 1,610, 573.3 to 702  transmitter
u_top_control       1,253.0 to 1,610, 0 to 118.8        SPI slave, registers,
                                                        reset synchronizers
u_tile1_symbol      20 to 1,610, 1,040.8 to 1,125.8     as in tile 0
u_tile1_acs         20 to 1,269.6, 1,244.6 to 1,495.3   as in tile 0
==================  ==================================  ==========================

The clock muxes belong to no region, so that each can sit where its tree
starts, and neither do the clock buffers, the repair buffers that land
between regions, and the few top-level cells of u_core itself. They use the
strips' gaps, the west margin, the passage east of tile 0's inner strip and
the free area under the keep-out.

A tile stacks, from its outer edge toward the channel, decision banks 0 and 1
with pins facing inward, the ACS band, decision banks 2 and 3 with pins facing
the ACS band, the symbol band, and the symbol buffers with pins facing the
symbol band. A tile is (1,614.06 - 210) / 2 = 702.03 um high. The symbol
band is 85 um, so the ACS band gets what the three strips, the symbol band
and the 10 um halo at the channel leave, 702.03 - 3 x 118.78 - 85 - 10 =
250.69 um between macro edges (250.81 um in run s9). The keep-out starts on
the site and row grid at x 1,269.6 and y 1,262.52, so it is 350.4 x 351.5
um. The channel holds the 50 um cell band and the reorder SRAM with its
halos (157 um), and 3 um are left above the SRAM's halo.

Each band has a placement fence of its own. The ACS band holds the ACS array,
the subset metrics that feed it, the decision-bank wrappers, whose macros face
it, and the traceback, which reads all four banks. The symbol band holds the
tile control, the reslicer, the packer, the symbol-buffer wrappers and the
tile's own registers. That puts about three quarters of a tile's cells in the
ACS band. With one fence over the whole tile, the placer spread ACS cells and
their clock-gate enables over the inner decision strip, and global routing
then took those nets round the strip (setup -1.4 ns at an ACS clock gate, in
the run recorded in runs/2026-12-24_band_fences.rst).

The outline took 30 um from the height of the 1,650 um core of run s9 and 30
um from its width (34 um of row height, since the rows of the old core
reached 1,648.08 um). The height came from the symbol bands (95 to 85 um, each
at 55% cell density in run s9) and the channel (220 to 210 um, with the
reorder macro's cell band from 60 to 50 um), and not from the ACS bands,
which were the densest (66 and 70%) and most congested part of the chip. The
width came from the outer strips. Their pins face the ACS band and no net
crosses them, so the gap between their macros is only the two halos (20 um),
which brings them to 30 + 2 x 596.48 + 20 + 10 = 1,253 um, clear of the
keep-out at 1,269.6 um. The inner and symbol strips keep 1,293 um, with a 60
um gap between their macros and a 20 um passage between the west macro's
halo and the fence edge, and tile 1's inner strip ends below the keep-out.
In run s9 the gcells over capacity were at these passages of the inner strips
(about 450 nets a tile cross them). The east block that run s9 left mostly to
fill (15% cell density) now carries tile 0's bands east of the strips, so
that tile 0's ACS band has 1,590 um of width instead of 1,273, and both bands
of tile 0 meet round the inner strip's east end, a third passage. Tile 1's
ACS band cannot grow east, because the keep-out covers that part of it.

The centre channel is 210 um high. The reorder SRAM with its halos takes
157 um of it, and its pins face a 50 um cell band that holds its registers,
their hold cells and the link transmitter, which continue into the block east
of tile 0's symbol strip. The input link's units sit at the channel's west
end, next to the input link pads and between the symbol strips of the two
tiles.

Macros are placed R0 or MX only. R0 puts a macro's pins on its south edge
and MX on its north edge.

=================  ============  ============
macros             tile 0        tile 1
=================  ============  ============
decbank0, 1        MX            R0
decbank2, 3        R0            MX
symbuf0, 1         R0            MX
reorder u_ram      R0 (channel)
=================  ============  ============

Power grid
----------

The grid is a core ring on TopMetal1 and TopMetal2 and a mesh of TopMetal1
straps (vertical, the kit's preferred direction) and TopMetal2 straps
(horizontal), 5 um wide at a 75.6 um pitch on both. The Metal1 rails of the
standard cells reach the TopMetal1 straps through via stacks. Horizontal
Metal5 straps, 2 um at a 12 um pitch, cross each SRAM strip and connect to
the macros' Metal4 supply pins, and the TopMetal1 straps above them connect
to the Metal5 straps.

The ring is two 10 um lines a layer, VDD outside, 3 um apart on TopMetal1
(its west and east sides). On TopMetal2 (its south and north sides) the
kit's layout rules ask for 5.0 um beside a line wider than 5.0 um over a
run of more than 50 um (rule TM2.bR), so the two lines there are 5.0 um
apart in release 1.2.2 and release 2.1.1. Release 2.1.1's power grid stage
draws them so: the derivative's settings give the ring a spacing for each
layer, 3.0 um on TopMetal1 and 5.0 um on TopMetal2, and the outer line's
TopMetal1 ends (the ring's west and east sides and the VDD straps) reach it.
Release 1.2.2's layout has its outer TopMetal2 lines moved 2.0 um out by
ECO 1's stage, with their vias and the TopMetal1 ends on them, since release
1.1's routed layout is ECO 1's base. Release 1.1's, 2.0's and 2.1's layouts
keep 3 um there, a known issue of those releases (release notes, Known
issues).

Run s9 had the TopMetal1 straps at half the pitch over the ACS bands, where
the ACS arrays draw most of the current, and read 0.30% of drop on VDD
against the 1.6% limit at virus power. Each strap's via stacks take Metal2 to
Metal5 tracks from the densest wiring of the chip, so the mesh now has one
pitch everywhere, which the IR-drop run of the final layout confirms.

The six core supply pairs feed the ring: two on the south side, two on the
north side in its west half, one on the west side and one on the east side,
both in their south halves. The keep-out would send current from pads near it
the long way round, so the east half of the north side and the north half of
the east side carry no core supply. The seven IOVDD and seven IOVSS pads
feed the pad ring itself and are spread over the four sides.

The static IR-drop limit is 2% of 1.2 V per rail at 1.25 times the power of
the virus run. Static drop is linear in current, so the limit at the virus
power itself is 1.6%, 19.2 mV on VDD and on VSS. At every clock buffer the
limit is 1.5% at 1.25 times virus power, 1.2% or 14.4 mV at the virus power
itself. The virus run is the testbench's full-rate run of random symbols at
2.75 bits per channel symbol (``+test=virus``), with both tiles and all
SRAMs busy, in func mode. The IR maps are handed over at 1.25 times virus
power.

Memory BIST
-----------

A write of CTRL.BIST_START starts the March C- test on all 13 macros at once,
through their BIST ports at the core clock: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), up(r0), with all-zero and all-one words. The
two-port macro is tested through port A, and then through port B with port B
on core_clk. Starting BIST sets the datapath soft reset for the whole run, and
the datapath stays in reset until the host clears CTRL.SOFT_RESET. Every
memory enable is low in the cycle before and after each change of a BIST
enable.

Each wrapper compares its own read data and keeps a sticky fail flag. The
flags are cleared by rst_n and at BIST start only, never by the soft reset.
STATUS shows BIST done, and three registers show the 13 flags.

The March makes ten passes over 256 words, 2,560 operations a port, and port
B of the reorder macro follows port A, so a run takes at least 5,120 core
cycles (37 us). BIST must pass in the testbench on the final netlist.

Port B of the reorder macro is clocked through a glitch-free clock mux. When
link_clk has stopped, its link-side enable is cleared asynchronously from the
core domain while port B's enables are low, so BIST needs only SPI and the
core clock.

Modes and test
--------------

The constraints have three modes. Each holds its test and BIST controls
constant by case analysis.

=====  ==========  ==================  ================  ===========================
mode   core_clk    test_mode, scan_en  BIST enables,     timed
                                       port B select
=====  ==========  ==================  ================  ===========================
func   7.2727 ns   0, 0                0                 every clock and port budget
bist   7.2727 ns   0, 0                1                 BIST paths, port B on
                                                         core_clk
shift  40 ns       1, 1                not set           scan chains on core_clk
=====  ==========  ==================  ================  ===========================

In test mode (test_mode = 1) the link and SPI domains run on core_clk, the
reset synchronizers are bypassed by rst_n, and scan_en opens every clock
gate. The link and SPI clocks then do not exist as clocks of their own, and
every pin but the clock, reset and test pins has a tester budget of 40% of
the shift period (16 ns).

Scan
~~~~

Scan uses three chains of about equal length. The chains are stitched by
placement after global placement, so each follows the location of its flops,
and they are shifted at 25 MHz from core_clk. The chain lengths follow from
the flop count of the final netlist.

A chain that passes from one clock tree to another (core, link, SPI or the
port B branch) goes through a lockup latch (sg13g2_dllrq_1). The trees all
run on core_clk in shift but have different insertion delays, and the latch
gives the hold of that hop half a shift cycle. No chain ends on a
synchronizer's first stage, so that the output of that flop drives only its
second stage and a short scan hop, never the long route to a scan_out pad.
scan_out is gated by test_mode and is 0 outside test mode.

A scan shift simulation on the final netlist passes a pattern through every
chain.

ECO 1
-----

Release 1.2 adds INPUT_MAP (see Input symbol map) by an ECO on the routed
database of release 1.1, not by a new implementation. The frozen RTL and the
scripts that build release 1.1 stay as they are. The RTL and bench change is
a patch in eco/eco1 that the build applies to a copy, and the ECO works in a
build folder of its own, so release 1.1's database and views stay as built.
The patch adds:

* two scan flip-flops for INPUT_MAP in the register file (u_regs), with their
  write enable, and the register's entry in the read multiplexer,
* the map in the splitter (u_splitter), in front of the top 10 bits of the
  step word: two 5-bit 2:1 multiplexers for the swap, and a saturating 5-bit
  negation with a 5-bit 2:1 multiplexer that selects it for NEGATE_Q,
* the two nets from the register file to the splitter through u_core.

The ECO starts from release 1.1's routed database, places the new cells in
free sites near their loads with every other cell locked, routes the touched
nets incrementally, extracts, and repairs from the extraction what the change
broke. The two flip-flops take core_clk from the nearest leaf of the register
file's branch and join a scan chain next to the nearest u_regs flip-flop, so
the chain lengths then differ by at most two. The ECO writes its own chain
list, which the scan shift check reads on the ECO's netlist.

The patch keeps the release's gates wherever it can. For each register whose
next state changes, the ECO first looks for one input of a gate close to the
register whose new value alone gives the new next state, such as the data
input of the step word's last select or an input of the read multiplexer,
and copies only the logic of that input from the resynthesised netlist. The
copied logic of each module is then synthesised again as a small block,
against the timing of the routed database: the arrival time and driver of
each input and the required time of each output. In the splitter that block
is the map alone. Its inputs are INPUT_MAP and the ten FIFO data nets that
the release's step word select already qualifies with the pop. The old
select still does its work, because those nets are zero while the splitter
does not pop, and the map turns a zero symbol into zero. The nets settle about 7.5 ns
after the clock edge at the slow corner (with 2.1 ns of clock latency), so
the map has about 1.3 ns, or five gate levels, before the step word.

The register file sits in the south-east corner (u_top_control), the
splitter at the west end of the centre channel (u_top_west). The two
INPUT_MAP nets go north round the east end of tile 0's SRAM strips and then
west along the channel, about 1.5 to 1.7 mm. They change only in soft reset,
but they are timed as ordinary single-cycle paths, and their repair buffers
stay outside the exclusive regions that they cross.

Size of the ECO
~~~~~~~~~~~~~~~

The ECO's sign-off configuration (tcm_chip_eco1) compares the final layout
with release 1.1's and bounds the change with two goals: the cells that the
layout adds (cells_added) and the nets whose wires differ on any layer
(nets_rerouted). The count below sets both.

=================================================  ==========
cells added                                        count
=================================================  ==========
swap, 10 two-input multiplexers                    10
negation with saturation and its 5-bit 2:1         15 to 30
multiplexer
INPUT_MAP flip-flops and their write enable        4 to 8
read multiplexer entry at 0x0F                     3 to 6
cells that replace ones in the changed cones       5 to 15
repair buffers, 2 nets of 1.5 to 1.7 mm            10 to 12
total                                              47 to 81
=================================================  ==========

The map itself is 25 to 40 cells. A 5-bit negation is an inversion and an
increment, about 10 to 20 cells with the detection of -16 and the forced
+15, and the select adds five multiplexers. The replaced cells are those of
the read path's bits 0 and 1 and of the write decode that the resynthesised
cones no longer match. The repair buffers assume one buffer every 300 um on
each of the two long nets.

The goal for cells_added is 120, about half the upper end of the count
again. That leaves room for what the count does not hold: hold cells,
buffers for the fan-out of the select nets at the splitter (10 multiplexers
on SWAP_IQ, 5 on NEGATE_Q) and a less compact mapping of the negation.

The nets that the ECO touches are the new nets, one for each added cell,
47 to 81, and the nets whose pins change, about 25 to 35: the ten FIFO
read-data nets that now feed the map, the write-data bits 0 and 1, the
address decode and read-data nets at the replaced cells, the clock leaf,
reset and scan enable of the two flip-flops, and the scan hop that they
split. That is 72 to 116 nets. Where a new route finds no free track, the
router rips up a neighbour and routes it again. Most new nets are short
and lie among the map's own cells, but even one ripped-up neighbour for
every touched net gives only 144 to 232. The goal for nets_rerouted is 250.

Release 2.0: the ACS width 8 derivative
---------------------------------------

Release 2.0 is a faster speed grade of release 1.2.1: the same chip and
function, INPUT_MAP included, with the ACS array at eight states a cycle
(ACS_WIDTH 8), laid out from scratch by the project's flow on an outline of
its own. Releases 1.1 and 1.2.1 stay buildable and unchanged.

Source and build
~~~~~~~~~~~~~~~~

The derivative's RTL is release 1.1's rtl/ with ECO 1's rtl.patch and
acs8/width.patch, which sets ACS_WIDTH to 8 in tcm_tile, applied to a copy
(``make acs8-src``, build/acs8/src). A change that only the derivative needs
is a further patch in acs8/, applied after ECO 1's. Its bench is release
1.2.1's, unchanged: tb/ with eco/eco1/bench.patch, tests/cases and
eco/eco1/cases, and its design description (acs8/design.json) lists release
1.2.1's bench runs, plusargs and time limit. The flow is release 1.1's, run
by ``make acs8-*`` on the derivative's settings (acs8/settings.tcl) in
build/acs8, and sign-off's configuration is signoff/tcm_chip_acs8.toml.

What width 8 changes
~~~~~~~~~~~~~~~~~~~~

A step is 8 cycles, groups 0 to 7 in order, and the late candidate is a real
dependency: group 0 of a step reads in its second cycle the metric (7, 0)
that the step's last group writes at the end of group 0's first cycle. The
read-before-write assertions of tcm_acs act in the chip-level bench on the
RTL at width 8. Synthesis drops them, so the netlists are held to them
through equivalence with that RTL, and a planted fault that issues a B
step's groups in reverse order stops the RTL run on read_before_write_early
(``make acs8-faults``, record runs/2026-12-25_acs8_read_before_write.rst).

The tile's unit bench measured a tile period of 2,532 cycles at width 8, so
2,532 / 352 = 7.19 cycles per 4D symbol against 7.5. The chip's virus run
gives 7.191 cycles per 4D symbol (sign-off's bench of tcm_chip_acs8, commit
43d054d), 19.1 M 4D symbols or 76.5 M channel symbols a second at 137.5
MHz. No stall cycle is added per step.

Each predecessor metric now drives eight adders instead of four. The first
ACS cycle (the row or column select, the subset-metric select, the 10-bit
add and two compare levels) starts at the select registers of the tile
control: group, half, phase_b, first_step, second_step and block0. In the
first pass it met at placement (+0.204 ns at the slow corner), but on the
52% outline it read -0.104 ns at placement (u_tile0.u_ctrl.first_step to
u_acs.low[40]), below the 0.1 ns at which the select is duplicated. So
acs8/select_copies.patch gives the array its own copies of those six
registers, one copy per four lanes (two at width 8): the tile control puts
out their next values and loads its own registers from them, and each copy
loads the same next values under the control's reset, so that every copy
equals the control's registers in every cycle. Lanes 4c to 4c + 3 take the
row or column select, the start forcing and the subset select from copy c.
Synthesis keeps registers as written, so each copy drives a select of its
own and each predecessor bit drives four adders a copy. Immediate assertion
select_copy_equal in tcm_acs checks the copies against the control's
registers in the chip-level bench, and a planted fault that loads one copy
from the wrong next value stops the virus run on it (``make acs8-faults``,
fault late_select_copy). With the copies the placed slack was +0.502 ns.

Traceback enables
~~~~~~~~~~~~~~~~~

In release 1.1 a decode step of the traceback picks the decision from the
word in its read register and enables only the predecessor's bank, d >> 1
(section Traceback timing). At width 8, in the first pass, that enable ran
from the traceback's state through the 16-to-1 select of the four read
registers and the bank decode to the bank's clock gate, 250 um across tile
1's taller ACS band, and the gate's clock, which climbs the tree so that its
SRAM leads its registers, arrived 1.18 ns ahead of the launch: -0.082 ns
after detailed routing on u_tile1.u_decbank1 and -0.03 ns on u_decbank0
(run d1). The derivative reads all four banks on every decode step
(acs8/traceback_read.patch): bank_read is all ones there, and the word of
the predecessor's bank is picked by state[5:4] once state has moved, as
before. No bank enable or clock-gate enable waits for a decision, and no
path runs from a read register into SRAM pins. The ACS pass and the
traceback never overlap, so no decision write is displaced, and the
function at the ports is the same. Each decode step reads three more banks,
a cost that release 2.0's power figures include.

The first synthesis of the derivative (commit 43d054d) gave 38,552 cells
with 6,095 registers, against 38,327 and 5,947 in the first synthesis of the
complete RTL at width 8 (record 2026-12-23 in runs/) and 31,967 and 5,831 in
ECO 1's at width 4. The cell ceiling stays 60,000, since the requirements'
30,000 instances are stated at width 8.

Outline and bands
~~~~~~~~~~~~~~~~~

The arrangement is release 1.1's: tile 0 south, tile 1 mirrored north, the
centre channel, the east block, the keep-out in the north-east corner, the
same SRAM strips, orientations, pad order, halos and power grid. The first
pass (run d1) stood on the plan's estimate: about 800,000 um2 of routed
cells (release 1.1's 719,000 plus about 80,000 for the doubled ACS arrays)
at 52% of what the SRAMs, halos and keep-out leave (1,241,332 um2), a core
of 1,667 um whose rows fill 1,663.20 um of the height (440 rows). Release
2.0 stands on the outline at 52% derived from that route (section RTL
freeze and outline): a core of 1,671.0 um whose rows fill 1,666.98 um of
the height (441 rows) and 1,670.88 um of the width.

The height that the larger core gains over release 1.1's goes to the two
ACS bands, the densest part of release 1.1's chip (66% and 70% in its first
complete route) and now with twice the adders. Tile 1's ACS band ends at
the keep-out (about 1,250 um wide against tile 0's 1,590 um), so it is
taller than tile 0's, by 28 to 40 um as the width ratio asks. The bands do
not fit in what the outline gains over release 1.1's, so the symbol bands
give 5 um each (85 to 80 um, 56% dense at global placement), and the
channel keeps its 210 um. On 441 rows the one row (3.78 um) that the core
gains over the first pass goes to tile 1's ACS band, 298.0 to 301.78 um: it
is the densest band (68.6% in the first pass, against its bound of 70%),
it held most of the first pass's congested gcells, and the select copies
add their logic to both ACS bands. Tile 0's band stays 262.0 um (60.0% in
the first pass against 66%), and the channel 210.4 um.

=====================  ==============  ==============  ==================
band                   release 1.1     release 2.0     density at global
                       (um)            (um)            placement
=====================  ==============  ==============  ==================
tile 0 ACS band        250.7           262.0           63.7%
tile 1 ACS band        250.7           301.78          69.7%
symbol bands           85.0            80.0            56.2%, 56.0%
centre channel         210.0           210.4           (not fenced whole)
=====================  ==============  ==============  ==================

The densities are those of ``make acs8-place`` on the final RTL and
settings (cells in each fence over the area beside its macros, run d2 at
commit d025456, 8 threads), and they stay below release 1.1's first
complete route (66% and 70%), as the plan asks. The select copies raised
tile 0's band from 60.0% to 63.7%. Placement there is routability-driven as
well as timing-driven, since without it the select copies left 97 gcells
over capacity in the ACS bands at global route; with it 59 are over, by
one to three tracks (37 in tile 0's band, 22 in tile 1's), and no edge
overflows.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen: release 1.1's rtl/ (frozen at commit
c89ae8b), eco/eco1/rtl.patch and acs8/width.patch as of commit 43d054d. After the freeze an RTL change of the derivative
needs a reason from a report, a review or a failing test, written in its
commit.

The first complete route of the frozen RTL (run d1: the derivative's build
of commit 43d054d on the estimated outline, whose final DEF, sha256
65524bec..., came out byte for byte again at commit f61666a) has 806,474 um2
of standard cells, fill and decap left out: 52.7% of the 1,530,491 um2 that
its 1,667 um core leaves beside the SRAMs, their halos and the keep-out. The
outline at 52% follows from that figure as release 1.1's did:

=================================================  ==============
item                                               area (um2)
=================================================  ==============
standard cells, routed (run d1, fill left out)     806,474
cells at 52% utilization                           1,550,912
13 SRAMs, their halos inside the core, keep-out    1,241,332
core at 52%                                        2,792,244
=================================================  ==============

That is a square core of 1,671.0 um. With the 360 um that each side of the
die adds (the 40 um gap to the pads, the 180 um pad cells, the 70 um bond
pads and the 70 um for the seal ring), the die is 2,391.0 um square, 5,716,881
um2. On the site and row grid the rows fill 1,666.98 um of the core's height
(441 rows of 3.78 um from y 362.88 um) and 1,670.88 um of its width (3,481
sites of 0.48 um), where run d1's cells read 52.2%. The 16 pads of a side
(80 um each) take 1,280 um of the 1,751.0 um between the corner cells, so
the core still sets the die. This die area is the derivative's outline
goal (die_area_um2 at most 5,717,000 in its limits), and its settings
(acs8/settings.tcl) hold this core with the outline final.

Two RTL changes came after the freeze, each a patch in acs8/ with its
reason in its commit: acs8/traceback_read.patch (section Traceback enables,
from run d1's routed timing) and acs8/select_copies.patch (design review
D2, from the placed timing on this outline). Neither changes the function at
the ports or the throughput (7.191 cycles per 4D symbol in sign-off's bench
with both).

Release 2.1: spare cells
------------------------

Release 2.1 is release 2.0 laid out again with groups of spare cells, so
that a later change to the derivative's function can be made in the metal
and via layers alone. The RTL, bench, outline, bands and targets are release
2.0's, and nothing at the ports, registers or throughput changes. The flow
places the groups (flow/spares.tcl) after global placement and before
detailed placement, under settings that release 1.1's flow/settings.tcl
leaves off, so release 1.1's and ECO 1's layouts stay byte for byte.

Spare groups
~~~~~~~~~~~~

A group holds the cells that a small change is made of:

========================  =====  ==========
cell                      count  area (um2)
========================  =====  ==========
sg13g2_nand2_1            2      14.5
sg13g2_nor2_1             2      14.5
sg13g2_inv_1              2      10.9
sg13g2_mux2_1             2      36.3
sg13g2_a21oi_1            1      9.1
sg13g2_o21ai_1            1      9.1
sg13g2_xor2_1             1      14.5
sg13g2_buf_4              1      14.5
sg13g2_sdfrbpq_1          1      63.5
sg13g2_tielo              4      29.0
sg13g2_tiehi              1      7.3
group                     18     223.2
========================  =====  ==========

Every input is on a tie cell of its group and every output is open, so a
metal change can lift an input off its tie and take an output where it is
needed. A tie cell drives whole cells and at most eight inputs (the
library's fanout limit). The flip-flop's reset is tied high, its data, scan
input, scan enable and clock low. It is a scan flip-flop, so that a change
that uses it can stitch it into the nearest chain as ECO 1's registers were.
Until then it is in no chain and on no clock tree, and make check-scan lists
the spare flip-flops beside the chains. The logic spares and ties are
dont_touch. The flip-flops are not, since the clock tree builder stops on a
dont_touch register, and their tie nets are dont_touch instead, which keeps
repair off them. The flow finds the spares by name (spare_NN_KIND_N).

Count and reach
~~~~~~~~~~~~~~~

The mix and the count come from ECO 1, the one functional change made so
far. Its patch adds 50 cells (two scan flip-flops and 48 gates, two of them
buffers), and repair added three buffers more, at two places. The input map sits in
u_splitter with u_spi's read path, the register and its decode by u_regs.
We map the patch's cells onto the nine spare kinds alone by synthesis, each
place on its own and the whole at once, and prove each map equal to the
patch (make acs8-spare-map). Mapped by area, the selects come out as MUX2,
AOI21 and OAI21 beyond what groups hold, so the map is then steered by
weighting the kinds by what a group holds:

=====================================  ====  ====  ===  ====  =====  =====  ====  ===  =====  ======
part of ECO 1                          NAND  NOR   INV  MUX2  AOI21  OAI21  XOR2  BUF  flop   groups
=====================================  ====  ====  ===  ====  =====  =====  ====  ===  =====  ======
input map, mapped by area              5     6     8    10    6      1      3     0    0      6
input map, steered                     8     8     7    8     4      4      3     0    0      4
u_regs, mapped by area                 2     2     3    1     1      0      0     0    2      2
whole patch in one piece, steered      13    12    10   11    7      4      6     0    2      7
both places joined, steered                                                                   5
=====================================  ====  ====  ===  ====  =====  =====  ====  ===  =====  ======

So a change of ECO 1's size takes five groups. With the usual gate
substitutions (a MUX2 from three NAND2 and an inverter, an AOI21 from a
NAND2, an inverter and a NOR2, and so on) the maps by area need no fewer
groups than the steered ones. Each control unit gets the groups for one such
change within 200 um (Manhattan) of one of its cells, and the input path
(u_link_rx, u_in_fifo, u_splitter) and u_regs get two: u_spi, u_reorder,
u_link_tx, u_mbist and each tile's u_ctrl, u_traceback and u_reslice five
groups, the others ten. A group within reach of several units counts for
each.

The flow takes the units with two changes first. A unit still short of
groups gets them in bins of 25 um of the standard-cell rows, clear of the
SRAMs, their halos and the keep-out, that lie within 150 um of the median of
its cells and within reach of one of them, so the groups sit in the unit's
core. Of those bins it takes the ones that reach the most other units still
short of groups, the emptiest first, one group to a bin while there are
enough, so that legalization moves as few placed cells as it can. The rule
gives 40 groups (8,927 um2, 720 cells) in 38 bins at eight places, where
the plan's estimate was 40.

The ACS bands take only groups of their tile's control units: tile 1's
band four of its traceback's five, tile 0's one, with the other four at the
core's west edge beside the band, outside the fences. Both bands stay under
their bounds (66% and 70%). The run record of release 2.1 gives the band
densities and the utilization with and without the spares.

Constraints of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative reads release 1.1's constraints and then its own
(constraints/tcm_chip_acs8.sdc), in the flow and at sign-off. In func and
bist they hold each SRAM BIST enable constant where its macro pin's net
starts: the enable register's output, found by query behind any buffers and
inverter pairs, with the value that the inversions on the way give.
Release 1.1's constraints set the constant on the macro pins alone, and in
release 2.0 a repair buffer stood between b_macro_bist_en and B_BIST_EN, so
port B's compare term, which reads the register's net ahead of the buffer,
was timed as a path from b_dout on link_clk and had to be listed as a
crossing. The net stays open to repair. In shift no BIST enable is
constant, and the enable register's loads are timed for hold against port
B's clock through the clock and test muxes. B_BIST_EN itself has no timing
check in the dual-port SRAM's Liberty.
