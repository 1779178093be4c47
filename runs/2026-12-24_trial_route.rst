First route, a trial past the routing gate
==========================================

The stages after placement (stitch, clock trees, global route, detailed route
and ECO) were first run at 01:28 to 01:46 UTC on the RTL and flow of commit
844ff0f, with 6 threads. The flow's own run stopped, as it must, at the gate
before detailed routing: global route read setup 1.115 ns short at the slow
corner and left 2 gcell edges over capacity. A trial copy without the gate
was routed to see what the stages give; it is not a sign-off result and no
signoff check was run on it.

=============  ================  ===============  ===============  ===============
stage          func/bist slow    func/bist fast   shift slow       shift fast
               setup / hold      setup / hold     setup / hold     setup / hold
=============  ================  ===============  ===============  ===============
clock tree     +0.102 / +0.126   +1.570 / +0.080  +2.593 / +0.126  +2.532 / +0.080
global route   -1.115 / +0.108   +1.681 / +0.068  +2.208 / +0.108  +2.247 / +0.068
detailed       -0.557 / +0.096   +1.628 / +0.048  +2.903 / +0.095  +2.832 / +0.048
ECO            -0.113 / +0.144   +1.628 / +0.073  +2.909 / +0.144  +2.835 / +0.073
=============  ================  ===============  ===============  ===============

Figures in ns; TNS was 0 wherever the slack is positive, -10.8 ns at global
route, -7.5 ns after detailed routing and -0.83 ns after the ECO. Detailed
routing left no DRC marker and no antenna violation.

Clocks after the ECO: core_clk insertion 2.00 to 2.56 ns at the slow corner
(0.88 to 1.12 ns fast), skew 0.563 ns (0.241 ns fast), against 3.5 ns and
0.6 ns; link_clk port registers within 0.240 ns of their mean (0.101 ns
fast), against 0.3 ns; spi_clk skew 0.024 ns; the SRAMs lead their registers
by 0.40 to 1.11 ns at the slow corner. The remaining worst paths were the
ACS array's candidate registers.

What followed:

* Global route reads 0.6 to 1.3 ns worse than the routed database, so the
  gate before detailed routing now allows 0.84 ns of that gap (a floor of
  -1.2 ns at global route), and still refuses any overflow.
* Later runs of global route (02:10 to 02:40) showed the worst path to be the
  datapath reset inside the tiles, recovery -1.74 to -1.99 ns, buffered by
  repair into chains of some twenty slew buffers. Each tile unit and then
  each row of the ACS metric array got a reset stage of its own (commits
  20def14 and 51b882f).
* The overflow sat at the core's west edge beside the ACS bands; the tile
  fences now stop 20 um short of that edge, after which global route
  reported no overflowing edge.
* A fence for the subset metrics, reslicer and packer in the symbol band was
  tried (02:00) and dropped: it packed the band so densely that global route
  read -3.4 to -10.8 ns.
