Band fences and the strip gaps
==============================

The runs of 24 December, 03:40 to 05:10 UTC, took the flow from the gate
before detailed routing to a routed database. All were made with 6 to 8
threads from the stage scripts of the commits named below; timing is the
flow's own, in func at the slow corner, unless noted.

Cause
-----

The last run before these (commit 51b882f) read setup -1.914 ns at global
route. Its worst paths were not in the logic. A tile had one fence over all
of its rows, and the placer spread cells of one unit over the inner
decision strip: ACS cells and the enables of their clock gates sat in the
symbol band, and the tile control's reset stage drove the ACS band from
there. Signals cannot pass over the macros, so global routing took these
nets round the strip::

    u_core.u_tile0.u_ctrl.half$_DFF_PN0_/RESET_B     recovery  -1.91 (chain of 60 slew buffers)
    u_core.u_tile0.u_acs.g_row[3].g_column[0].u_cell_gate.u_icg/GATE   -1.39 (0.434 pF, 4.06 ns slew)

Fixes
-----

* Each tile got two fences, one for the ACS band (ACS array, subset
  metrics, decision-bank wrappers and, from the second run on, the
  traceback) and one for the symbol band (control, reslicer, packer,
  symbol-buffer wrappers), and the symbol band narrowed from 110 to 95 um.
* About 450 nets a tile still cross the inner decision strip. With the
  40 um gap between its macros and the macros 10 um from the core edge,
  global routing overflowed at both. The gap became 60 um and a 20 um
  passage was opened at the west end.
* The antenna repair routes its nets again and lengthened some crossing
  nets (a symbol-buffer output came back at 0.4 pF), so global route now
  makes one more repair round after it.
* The port B clock got a combinational generated clock on its gate, which
  took its insertion from 9.2 to 1.8 ns.

=====  =================================================  ==============  ==============
run    change                                             setup (ns)      overflow edges
=====  =================================================  ==============  ==============
lead   one fence a tile (51b882f)                         -1.914          2
s3     band fences, 40 um gap                             -0.141          82
s4     traceback in the ACS band                          -0.522          272
s5     60 um gap, 20 um west passage                      -0.873          0
s6     a repair round after the antenna round             +0.054          0
s7     reset bypass as a library mux (c89ae8b)            -0.910          0
=====  =================================================  ==============  ==============

Global route is not a stable reading here: in s7 the rounds read -1.609,
-0.240 and +0.076 ns, and the round after the antennas read -0.111 ns
before its own incremental route left -0.910 ns.

Routed results
--------------

s5 and s7 were routed past the gate. Detailed routing left no DRC marker
and no antenna violation in either. The ECO rounds of s7, with the
extraction scaled by 1.12 for the slow corner and 0.88 for the fast one as
sign-off does, read::

    eco round 1: setup -0.511 hold 0.030
    eco round 2: setup -0.137 hold 0.078
    after round 2: setup -0.030 hold 0.079

On s5, whose ECO still timed the nominal extraction (+0.007 ns), sign-off
read -0.230 ns at the slow corner, which is why the flow now scales the
extraction. The ECO now makes up to four rounds with a 20 ps margin.

Sign-off on s5 (timing, layout and logic checks only) also found the
signal ports on TopMetal2 of their bond pads, above the signal layers'
top (Metal5); they are now on the bond pads' Metal5. Not run on s5 or s7:
power, IR drop, DRC, LVS, the netlist simulations and equivalence.
