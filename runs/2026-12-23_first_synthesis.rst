First synthesis and the choice of ACS_WIDTH
===========================================

The complete RTL was synthesized at both legal ACS widths with the flow's
synthesis script (flat, slow corner, registers kept as written), with copies
of the RTL in which only the default of ACS_WIDTH in tcm_tile differs. Two
rounds were run: one on an early tile at 23:05 UTC, and one on the tile of
commit 5d56c84 at 23:55 UTC, which decided the width.

=======  ===========  ==========  ==========  ===================  ==============
round    ACS_WIDTH    cells       registers   area with pads and   estimated
                                              macros (um2)         slack (ns)
=======  ===========  ==========  ==========  ===================  ==============
23:05    8            42,284      5,459       2,483,135            -1.92
23:05    4            33,093      5,357       2,392,840            -0.46
23:55    8            38,327      5,947       2,459,396            -0.53
23:55    4            31,825      5,683       2,389,444            -0.51
=======  ===========  ==========  ==========  ===================  ==============

The counts include the 64 pads and 13 macros. The plan sets ACS_WIDTH to the
width whose count lies nearest 30,000 instances, which is 4 in both rounds
(1,825 over, against 8,327 over at width 8). A tile at width 8 came to about
15,500 cells against the plan's 9,500, mostly in the ACS array (about 8,100)
and the subset metrics (about 3,300, since the library has no full adder); the
register count hardly changes with the width, so the difference is the ACS
array's add and compare logic.

At width 4 a step takes 16 cycles and a block 4,096 ACS cycles, so the
throughput goal scales from 7.5 to 15 core cycles per 4D symbol. The tile's
unit bench measured a tile period of 4,594 cycles at width 4 (2,532 at width
8). The locked goal of the specification's limits is stated for width 8 and
stays at 7.5; it is listed as open in signoff/pending.

The worst path at synthesis in the first round was the splitter's 32-bit
symbol count against the stream length (a ripple chain, -1.92 ns); in the
second round it was the SPI chip select into the SPI slave's asynchronous
reset.
