Leaf buffers behind the clock gates
===================================

At 46 lanes the dsp_clk tree missed the specification's 4.0 ns insertion
limit at the slow corner by 0.65 ns (4.649 ns on the final layout of
``flow_46_signoff``). This is the first of three attempts on it. Each was
judged right after the tree was built, on the placement of the reference run,
with wires estimated from the placement and without the on-chip derates, as
``check_clocks.tcl`` measures. On that placement the unchanged tree gives
4.788 ns.

Cause
-----

The tree builder pads every branch to the slowest one. A trace of the latest
register of the unchanged tree shows where that branch spends its time::

    clkbuf_0_dsp_clk_trunk_net_2            (1531.6,  904.1)  0.803
    clkbuf_1_1_0_dsp_clk_trunk_net_2        (1152.5,  931.3)  1.106
    clkbuf_4_4_0_dsp_clk_trunk_net_2        (2288.3,  691.9)  2.066
    clkbuf_leaf_27_dsp_clk_trunk_net_2      (2616.3, 1567.7)  3.504
    u_ec_core.g_lane[10].u_lane.g_tap[1].u_gate.u_cell      3.782
    clkbuf_0__000771_                       (2651.8, 1600.5)  4.178
    clkbuf_leaf_2__000771_                  (2703.3, 1592.7)  4.491
    u_ec_core.g_lane[10].u_lane.g_tap[1].tap_value[14]/CLK     4.720

Behind each of the 147 small clock gates (24 registers for a tap updater, 32
for an SRAM capture word) the builder put a root buffer and one or two more
levels, 0.8 to 1.4 ns with the gate. The placer had also left many gates far
from their registers: the capture gate of ``u_ce_unit.g_macro[2]`` stood
1,157 um from its 32 registers, that of ``g_macro[8]`` 934 um, and tap
updater gates of lanes 0 to 3 about 600 um. The median was 113 um.

Fix
---

``cts.tcl`` now gives every clock gate of at most ``CTS_GATE_LEAF_LIMIT`` (64)
registers its own leaf buffers before the tree is built. The registers are cut
into groups of at most ``CTS_GATE_LEAF_SIZE`` (12) along the longer side of
their extent, a ``clkbuf_16`` drives each group from its centroid, and the
gate moves to the middle of its buffers. These nets are left out of the tree
builder's calls, which then count them as a fixed delay behind the gate. The
interpolator gate, with 626 registers, is still built by the tree builder.

.. list-table::
   :header-rows: 1

   * - Variant, slow corner, after the tree
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
   * - unchanged tree
     - 4.788
     - 4.424
     - 0.364
   * - gates moved to their registers' centroid only
     - 4.762
     - 4.340
     - 0.422
   * - leaf buffers of up to 16, gates left in place
     - 5.160
     - 4.333
     - 0.827
   * - leaf buffers of up to 16, gates moved
     - 4.613
     - 4.173
     - 0.440
   * - leaf buffers of up to 12, gates moved (kept)
     - 4.256
     - 3.813
     - 0.443

The last variant also reached 4.256 ns when the stage was run by the flow
(``build/flow_try5``), and the rebuilt reference layout gives these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow_46_signoff``
     - This run
   * - dsp_clk insertion, ss, final layout (ns)
     - 4.649
     - 4.176
   * - dsp_clk skew, ss, final layout (ns)
     - 0.380
     - 0.482
   * - dsp_clk insertion, tt / ff (ns)
     - 2.647 / 1.822
     - 2.366 / 1.639
   * - dsp_clk setup WNS, ss, extracted (ns)
     - 0.305
     - 0.445
   * - Hold WNS, ff, extracted (ns)
     - 0.092
     - 0.104
   * - Global routing overflow, first route (tracks)
     - 1,216
     - 686
   * - Router DRC violations
     - 0
     - 0

The overflow fell as well, most likely because the gated clock nets are now
short and fewer of them cross the pass beside the history SRAM. That was not
traced net by net.

What still fails
----------------

The clock check still misses by 0.176 ns at the slow corner. The tree
builder still stacks up to five levels at one place on the latest branches,
and its result moves by up to 0.5 ns with small changes of its input (see
``flow_try4_tree_options``), so the 4.256 ns of this placement is one draw of
that spread. The leaf buffers' size and group were not varied beyond the
table.
