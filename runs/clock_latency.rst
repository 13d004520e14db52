dsp_clk insertion delay
=======================

The layout of commit 408c76c missed the dsp_clk insertion limit of 4.0 ns at
the slow corner by 0.180 ns. The breakdown below was read from that layout
with ``make clock-latency`` (extracted wires, slow corner, no derates, as the
clock check measures it). It lists each stage from the port to the register,
cell and wire delay apart, with the wire length to the next stage.

Latest register of the reference layout::

    u_ec_core.g_lane[19].u_lane.g_tap[2].tap_value[12]/CLK  arrival 4.180 ns
      stage                                  cell       x y um     cell_ns wire_ns wire_um arrival
      port dsp_clk                           -          1556 0       0.000   0.126     217   0.126
      dsp_clk_trunk_1                        clkbuf_16  1558 213     0.354   0.008     705   0.488
      dsp_clk_trunk_2                        clkbuf_16  1544 898     0.262   0.001      49   0.751
      clkbuf_0_dsp_clk_trunk_net_2           clkbuf_16  1520 918     0.254   0.001      25   1.005
      clkbuf_1_0_0_dsp_clk_trunk_net_2       clkbuf_16  1541 909     0.358   0.013     760   1.376
      clkbuf_2_0_0_dsp_clk_trunk_net_2       clkbuf_16  2084 686     0.557   0.049    1127   1.982
      clkbuf_3_0_0_dsp_clk_trunk_net_2       clkbuf_16  2280 1622    0.447   0.002     229   2.432
      clkbuf_4_0__f_dsp_clk_trunk_net_2      clkbuf_16  2258 1421    0.315   0.002      68   2.749
      clkbuf_5_1__f_dsp_clk_trunk_net_2      clkbuf_4   2298 1391    0.328   0.001      37   3.078
      clkbuf_leaf_7_dsp_clk_trunk_net_2      clkbuf_8   2308 1421    0.311   0.001      43   3.390
      ...g_tap[2].u_gate.u_cell              sdlclkp_4  2301 1459    0.448   0.001      56   3.839
      ...g_tap[2].u_gate.u_cell_leaf_1       clkbuf_16  2358 1464    0.338   0.003      72   4.180

The ten latest registers, each the latest behind its own leaf buffer, and the
SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - Sink
     - Arrival (ns)
     - Trunk cells (ns)
     - Tree cells (ns, stages)
     - Gate and leaf (ns)
     - Wires (ns)
     - Wire length (um)
   * - lane 19 tap 2, lane 20 taps 0 and 1, lane 22 tap 2 (6 sinks)
     - 4.169 to 4.180
     - 0.616
     - 2.542 to 2.570 (7)
     - 0.78 to 0.81
     - 0.206 to 0.212
     - 3,356 to 3,609
   * - lane 21 tap 2 (2 sinks), lane 19 tap 2, lane 20 tap 1
     - 4.154 to 4.174
     - 0.616
     - 2.550 to 2.570 (7)
     - 0.78 to 0.80
     - 0.207 to 0.210
     - 3,362 to 3,579
   * - 20 SRAM clock pins
     - 3.730 to 4.113
     - 0.616
     - 2.925 to 3.288 (8 to 11)
     - none
     - 0.166 to 0.226
     - 3,246 to 4,780

Wires cost 0.2 ns of the 4.18 ns. The rest is cells: 13 stages at 0.25 to
0.56 ns each. Three buffers stand within 25 um of the tap (the last trunk
repeater, the tree builder's root and its first level) and take 0.87 ns
between them, and the path then runs 760 um south-east and 1,127 um back
north before it turns toward its register. Latest registers behind a clock
gate and the latest free registers (lane 20 products, 4.138 ns) differ by
0.04 ns only, so hanging the gates higher would not have moved the latest
arrival much.

Attempts
--------

Each attempt was judged right after the tree, on placement wires, where the
reference tree reads 4.006 to 4.257 ns.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - dsp_clk at ss after the tree
     - Result
   * - 1
     - trunk ended before the tap, so that the tree's root buffer served as the
       last repeater, and each gate with leaf buffers hung on the tree level that
       its two stages make up for
     - 2.292 to 5.281 ns
     - dropped: the tree builder put its root beside the trunk's driver 690 um
       south of the tap and stacked three levels at the middle of the sinks
   * - 2
     - own tree in place of the builder's: each buffer cuts its registers into 2
       to 16 groups by halving the longer side within a wire budget of 1 mm, and
       gates hang on the net that matches their own stages
     - 3.517 to 7.605 ns, 1,792 buffers
     - dropped: halving sparse CE registers by count made chains of up to 11
       levels, and gates without a near net loaded the tap to 1.29 ns
   * - 3
     - inverters in place of buffers, from the breakdown's stage delays: clkinv_16
       added to the builder's list, then as trunk repeaters, then as root, then
       alone
     - 3.859 to 4.098, 3.748 to 3.991, 3.424 to 3.622, 3.174 to 3.407 ns
     - kept, inverters alone

A clkinv_16 stage takes 0.09 to 0.37 ns at the slow corner where a clkbuf_16
stage took 0.23 to 0.56 ns, because a buffer is two inverters in one cell. The
trunk now takes 0.39 ns in place of 0.62, and the tree 1.47 ns in seven
stages in place of 2.57 ns.

After routing (layout ``build/flow_c5``, the tree of attempt 3 on the
reference floorplan), the latest register::

    u_ec_core.g_lane[20].u_lane.g_tap[0].tap_value[11]/CLK  arrival 3.151 ns
      port dsp_clk                           -          1556 0       0.000   0.239     215   0.239
      dsp_clk_trunk_1                        clkinv_16  1558 213     0.253   0.012     699   0.503
      dsp_clk_trunk_2                        clkinv_16  1544 899     0.135   0.003      33   0.641
      clkbuf_0_dsp_clk_trunk_net_2           clkinv_16  1518 906     0.093   0.001       7   0.735
      clkbuf_1_0_0_dsp_clk_trunk_net_2       clkinv_16  1516 901     0.261   0.034    1170   1.030
      clkbuf_2_2_0_dsp_clk_trunk_net_2       clkinv_16  2157 1429    0.242   0.007     415   1.279
      clkbuf_3_4_0_dsp_clk_trunk_net_2       clkinv_8   2417 1584    0.157   0.002      77   1.438
      clkbuf_4_6__f_dsp_clk_trunk_net_2      clkinv_16  2347 1592    0.258   0.010     355   1.706
      clkbuf_leaf_12_dsp_clk_trunk_net_2     clkinv_16  2403 1293    0.462   0.029     235   2.196
      ...g_tap[0].u_gate.u_cell              sdlclkp_4  2277 1404    0.596   0.001      72   2.793
      ...g_tap[0].u_gate.u_cell_leaf_1       clkbuf_16  2348 1410    0.355   0.003      71   3.151

.. list-table::
   :header-rows: 1

   * - Figure (project's clock check, func and shift)
     - Layout of commit 408c76c
     - Attempt 3 routed
   * - dsp_clk insertion, ss
     - 4.180 ns
     - 3.151 ns
   * - dsp_clk skew, ss
     - 0.470 ns
     - 0.364 ns
   * - dsp_clk insertion, tt and ff
     - 2.405 and 1.668 ns
     - 1.851 and 1.316 ns
   * - cnv_clk and hclk insertion, ss
     - 1.979 and 1.803 ns
     - 1.417 and 1.316 ns
   * - dsp_clk setup slack, ss (flow's extracted report)
     - +0.091 ns
     - +0.084 ns

Closing layout
--------------

The closing layout (commit fc3744b, with and2_0 padded at every
legalization) places the cells a little differently, and the tree builder
then made the dsp_clk tree 14 levels deep, with three clkinv_8 stages within
10 um of each other on the latest branch. The latest register arrives at
3.773 ns, 0.227 ns inside the limit::

    u_ec_core.g_lane[4].u_lane.g_tap[0].tap_value[14]/CLK  arrival 3.773 ns
      dsp_clk_trunk_1, _2                    clkinv_16                       0.418            0.705
      12 tree stages (clkinv_8 and clkinv_16)                                1.992            2.749
      ...g_tap[0].u_gate.u_cell              sdlclkp_4  2367 822     0.584   0.002     136   3.335
      ...g_tap[0].u_gate.u_cell_leaf_1       clkbuf_16  2445 885     0.430   0.007     208   3.773

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Insertion (ns)
     - Skew (ns)
     - Limits (ns)
   * - dsp_clk
     - 3.773
     - 0.365
     - 4.0 and 0.6
   * - cnv_clk
     - 1.507
     - 0.099
     - 4.5 and 0.7
   * - hclk
     - 1.547
     - 0.038
     - 5.0 and 0.7

The same tree gives 3.151 ns on the floorplan of ``flow_c5``, so the tree
builder's balancing moves the insertion by 0.6 ns between placements that
differ only in a few padded cells. The flow repeats exactly with the same
files and thread count, which is how CI and the sign-off run build it.

The SRAM clock pins rest on the typical SRAM view, so their arrivals are
estimates. Not tried:
a wider or double-spaced rule on the trunk, and branches laid from the pin to
each region, since the inverter tree met the limit with 0.85 ns to spare.
