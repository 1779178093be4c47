Stratford-TCMD specification
============================

Stratford-TCMD decodes a 64-state 4D-8PSK trellis-coded stream for telemetry
ground receivers. Soft channel symbols (5-bit I and Q) arrive from the
demodulator on a source-synchronous link, four of them form a 4D symbol, two
identical decoder tiles run a block-wise Viterbi decoder on alternate
overlapping blocks, and decoded bytes leave on a second source-synchronous
link. An SPI port sets the rate and the stream length and reads status. The
chip is built in IHP SG13G2 with a pad ring and runs its core at 137.5 MHz
(7.2727 ns).

This document fixes the code, the decoding algorithm, the block scheme, the
clocks, resets and modes, and the unit interfaces. The ports and registers as
seen from outside are specified in the interface specification
(doc/interface.rst). The reference model in model/ implements every rule
below bit for bit.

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

A search over all polynomials with this butterfly structure picked these.
Every error event has at least six odd coordinate differences, so the coded
squared distance is 3.51 with points on the unit circle. The free squared
distance is 3.51 at 2.0 to 2.5 bits per channel symbol, where parallel
transitions are 4.0 apart, and 2.0 at 2.75, where the parallel transitions
set it.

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

The decoder
-----------

Blocks
~~~~~~

The stream is cut into blocks of 256 trellis steps (4D symbols). Block k
covers steps 176k - 32 to 176k + 223. Its local address a = step - 176k + 32
runs from 0 to 255. Addresses 0 to 31 are warm-up, 32 to 207 are the output
steps 176k to 176k + 175, and 208 to 255 are traceback steps. Consecutive
blocks overlap by 80 steps, and each step of an overlap is written into both
tiles. Even blocks go to tile 0 and odd blocks to tile 1.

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
steps beyond step N - 1 are not sent. The slot still holds the decoded
padding bits, and the link transmitter clears the unused high bits of the
last byte. In a partial last step the bits carried only by erased
coordinates come out of the tie rules. Every block but the last sends 22b bytes (176 steps of b bits).

After L channel symbols have been accepted, link_in_ready stays low until the
host starts a new stream with the datapath soft reset.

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
states take decision 0 and the k = 0 candidate's metric; no path through them
can win later. From the third step on all candidates are valid. For a warm-up block all
states are equally likely at the start.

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
needed, because the last group writes state j = 0 in its first cycle.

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
block 0), the start-state search, and 448 cycles of traceback. Each tile
delivers 176 output steps per tile period, and the two tiles work in
parallel, so one 4D symbol per 7.5 cycles needs a tile period of at most
2,640 cycles. The input FIFO and link run faster than this, so the tile
period sets the throughput.

Clocks, resets and modes
------------------------

=============  ==========================  ===========================
clock          source                      period
=============  ==========================  ===========================
core_clk       core_clk pad                7.2727 ns (40 ns in shift)
link_clk       link_in_clk pad             10 ns
link_out_clk   link_out_clk pad, forwarded 10 ns
spi_clk        spi_sck pad                 50 ns or more
=============  ==========================  ===========================

The clocks are mutually asynchronous. Every crossing uses one of four
structures: the input FIFO (Gray pointers), the reorder buffer (a Gray count
of finished slots one way and of freed slots the other), the SPI request and
acknowledge toggles with two-flop synchronizers, and reset synchronizers.

======================  =====================================  ==============
reset                   effect                                 minimum length
======================  =====================================  ==============
rst_n low               the whole chip, asynchronously; core   40 ns
                        and link released through two-flop
                        synchronizers; CTRL comes out with
                        the soft reset set
CTRL soft reset         splitter, tiles, input FIFO, reorder   two SPI
                        buffer, link receiver and transmitter  frames
                        in both domains; registers, BIST
                        result flags and SPI keep their state
spi_cs_n high           bit counter and shift register of the  one spi_sck
                        SPI slave                              period
======================  =====================================  ==============

The datapath is in reset while either its core part or its link part is. The
core part holds its reset after CTRL is cleared until the link part has
acknowledged the reset through a synchronizer, and the link part leaves reset
two link cycles after the core part. Neither port of the input FIFO or the
reorder buffer transfers until both sides have left reset. When link_clk has
stopped (no edge seen for 64 core cycles), the core part does not wait for
the acknowledge.

After rst_n rises the SPI front end stays in reset until spi_cs_n has been
high, so a frame that the reset cut is ignored.

In test mode (test_mode = 1) the link and SPI domains run on core_clk, the
reset synchronizers are bypassed by rst_n, and scan_en opens every clock gate.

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

Port B of the reorder macro is clocked through a glitch-free clock mux. When
link_clk has stopped, its link-side enable is cleared asynchronously from the
core domain while port B's enables are low, so BIST needs only SPI and the
core clock.
