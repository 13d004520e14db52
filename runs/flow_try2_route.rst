First routed layout, 40 lanes
=============================

This run used a copy of the RTL at 3398f51 with ``LANES`` = 40, so that
changes of the flow could be compared on one netlist.

The pass between the CE array and the history SRAM was the last congested
place. ``MACRO_EDGE_SPACE`` went from 40 to 20 um, which moves the array
20 um west and north and the history SRAM 20 um east, so the pass grew by
40 um across and 20 um in height::

    flow_try1_grt  Total 2871663  645343  22.47%  8 / 6 / 435
    this run       Total 2595758  623143  24.01%  5 / 3 / 38
    [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 38 tracks;
                    all have free tracks.

Adjustments of 0.4 on met1 and 0.3 on met2 left 22 tracks over on 20 edges,
all with free tracks, and detailed routing started from there. It took
7 s of wall time and ended clean::

    [INFO DRT-0199]   Number of violations = 1534.   (first pass)
    Routing: 0 router DRC violations
    [INFO ANT-0002] Found 0 net violations.

The first clock check on the final layout missed at the slow corner::

    func   dsp_clk  ss  insertion  4.130 ns (limit 4.0), skew  0.254 ns (limit 0.6) FAIL

The port's own driver drove the first 431 um of the trunk, and the first
repeater saw a slew of 0.48 ns. The repeaters are now counted back from the
tap at ``CTS_TRUNK_SPACING``, so the port drives only 180 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk spans even
     - Trunk counted from the tap
   * - dsp_clk insertion, ss (ns)
     - 4.130
     - 3.993
   * - dsp_clk skew, ss (ns)
     - 0.254
     - 0.247
   * - dsp_clk setup WNS, extracted (ns)
     - 0.207
     - 0.105
   * - hold WNS, ff (ns)
     - 0.101
     - 0.100
   * - router DRC violations
     - 0
     - 0

The check passed in both modes at every corner, with 7 ps to spare at the
slow one. The timing figures are the flow's own extraction with
``rcx_patterns.rules``, not sign-off's.
