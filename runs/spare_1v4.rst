Release 1.4: spare cells
========================

Release 1.4 is release 1.3 (commit 04bf9c8) with 2,045 spare cells in 103
islands, placed and fixed before global placement, so that a later change can
be made in metal alone. Its RTL, bench, model, ID word and register map are
those of releases 1.2 and 1.3 (``make lp-src``), so the stop record of the
1.2 RTL (``runs/stops_1v2.rst``) stands for 1.4 too. The outline, macro
places, pins, keep-out, channels, regions and tree scripts are those of 1.3.
The layout is the release flow with ``flow/lp/settings.mk``,
``flow/compact/settings.mk`` and ``flow/spare/settings.mk`` in
``build/spare/flow`` (``make layout-spare``). The islands come from
``flow/spare/islands.tcl``, which global placement sources ahead of the
placer, and an antenna stage follows detailed routing (see below). The
sign-off configuration is ``signoff/kenora_ec_spare.toml``
(``kenora_ec-spare``), with the 1.3 goals of ``die_area_um2`` at most
5,870,000 and ``power_mw`` at most 200.

The 1.4 figures below come from the whole sign-off run of that configuration
on the released layout, with ``--record`` (``SIGNOFF PASS kenora_ec-spare:
30 passed``), from ``make spare-report`` and ``make check-clocks-spare`` on
the same layout, and from the flow's own logs. The released layout is the
one that commit 5003d1e builds: that of commit 4880c1e with the repair
margins that the timing correlation set (see below), which change the stages
from the clock tree on. The
1.3 figures come from ``runs/area_1v3.rst``. Every power, timing and IR figure
that involves an SRAM rests on the kit's typical-only SRAM views and is an
estimate.

.. image:: ../doc/layout_1v4.png

The placed 1.4 layout (``make layout-image-spare``), with the spare islands
drawn in yellow and enlarged so that they show: the grid islands in the band,
the south strip and the east strip, the clusters beside the configuration
registers and below the register port, the region islands under the north
pins and two islands in each SRAM load strip.

Spare plan as derived and as built
----------------------------------

The specification's section "Release 1.4 spare cells" derives the cases, the
reach of each kind, the mixes and the places. The layout built them as
follows (``3_1_place_gp.log``, ``make spare-report``).

.. list-table::
   :header-rows: 1

   * - Item
     - Derived
     - Built
   * - Grid islands, 28 cells
     - a 200 um grid over the standard-cell area, moved up to 100 um off
       kept places
     - 50 (90 of the 140 grid points fall on SRAMs and kept places)
   * - Clusters, 30 cells
     - 5 beside ``dsp_regs``, 3 below ``ahb_regs``, 40 um clear of each
       region
     - 8, as planned
   * - Region islands, 9 cells
     - 5 inside the ``ahb_regs`` region, for the ``ID`` edit
     - 5
   * - Strip islands, 9 cells
     - 2 in each of the 20 SRAM load strips
     - 40
   * - Cells and area
     - first estimate about 2,000 cells, 12,000 to 17,000 um2
     - 2,045 cells, 12,759 um2 (1.4% of the synthesized cell area)
   * - Utilization added
     - about 0.3 points
     - 0.23 points on the core less the keep-out
   * - ``and2`` within reach of the ``dsp_regs`` region
     - at least 50
     - 79
   * - Tie cells and diodes
     - 1 and at least 2 in every island
     - 1 and 2 in each of the 103 islands

Each island's inputs are tied and its outputs open, which the spare report's
rules check on the final DEF and netlist: every input on its island's tie
net, each tie net driven by its own ``conb_1`` alone, no output with a load,
no spare pin on a functional net, and no spare flop with a scan pin.

Cases
-----

``make spare-report`` reads the final DEF and netlist and counts, for every
flop that a case touches, the spares of each kind whose output reaches it at
ss within the 0.75 ns slew limit (0.3 ns input slew, 0.185 fF/um over 1.1
times the Manhattan distance). It reports the worst flop of each case.

.. list-table::
   :header-rows: 1

   * - Case
     - Flops
     - Needed
     - Within reach of the worst flop
     - Result
   * - Control bit, ``ahb_regs``
     - 211
     - 1 ``mux2``, 1 inverter, 1 ``nand2`` or ``nor2``
     - 1, 8, 5 (``cfg_hold[28]`` under the north pins)
     - pass
   * - Control bit, ``dsp_regs``
     - 195
     - the same
     - 2, 19, 11 (``framing_held[19]``)
     - pass
   * - Control bit, CE run control (``path_active``, ``ending``,
       ``idle_q``, ``credits``)
     - 7
     - the same
     - 3, 23, 16 (``credits[1]``)
     - pass
   * - ``CLIP_COUNT`` clear
     - 32
     - 31 ``and2`` matched bit by bit, 1 ``and2`` and 1 ``mux2`` at bit 0,
       9 ``and2``, 4 ``nor2``, 2 inverters and 4 buffers for the decode
     - every bit matched (61 ``and2`` within reach of the bits), 79 ``and2``
       within reach of the region
     - pass
   * - ``ID`` version 2 to 3
     - 1 (``rdata_q[8]``)
     - an inverter and a ``nand2`` of one island, with the decode (1
       ``nand2``, 2 ``nor2``, 1 ``and2``) in the same island
     - 17 and 17; the best pair, ``spare_region_02_04`` and ``_05``, 47 um
       away, adds 0.718 ns
     - pass
   * - Hold fix
     - 13,750, spares excluded
     - a delay cell within reach, or one that drives a buffer of its own
       island within reach
     - at least 1 at every flop; 7 flops in the array's channels are served
       through a buffer
     - pass

The ``ID`` edit's endpoint has +1.186 ns of setup slack in the flow's timing
of the released layout, layout 10 below (``scripts/spare_id_slack.tcl``), and
+1.237 ns in sign-off's whole run of that layout (``ahb_wdata[4]`` to
``rdata_q[8]``), so the pair leaves about
+0.5 ns. The review's +0.72 ns for 1.3 is the worst hclk endpoint,
``rdata_q[0]``, which has +0.699 ns at sign-off on 1.4. The best pair, 47 um
from the flop, adds 0.718 ns with this layout's driver of the ``D`` net, so it
would just meet that figure too. On the layout before the margins it added
0.526 ns, and the clusters below the region, 135 um away, added 0.81 ns,
which is why the region islands were added.

The grid part of the report is informational. On a 100 um grid over the rows
less the SRAMs, a ``buf_2``, an ``inv_2`` and a delay cell stand within about
460 um of every point, and the last within reach of all but 13 of 275 points.
The kinds that only the grid and cluster islands hold are out of reach at 50
to 190 points, nearly all in the array's channels, which release 1.3 keeps
free of logic and where only the load strips hold cells.

``make spare-report-bad`` removes every island within 400 um of the
``dsp_regs`` region (24 islands, 663 cells) from a copy of the final DEF and
netlist. The report then fails the ``CLIP_COUNT`` clear (0 of 31 ``and2``
assigned, 0 within reach of the region), the ``dsp_regs`` control bits and
the hold case, and the target passes only on that failure.

Layouts tried
-------------

Each change below was made for a cause read from the congestion map, the
paths or the spare report, and judged at global route. The flow repeats
exactly, and the 1.3 record shows 2 to 14 tracks and 0.5 ns of setup moving
with small changes, so a change of a few tracks is not read as a gain.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change and cause
     - Islands, cells
     - Overflow (tracks)
     - Flow setup, dsp_clk / hclk (ns)
   * - 1
     - first layout; islands 40 um off the SRAM halos, after a trial placement
       put grid islands in the channel mouths
     - 90, 2,156
     - 3
     - +0.201 / +0.627
   * - 2
     - a ``nand2_2`` in each cluster for the ``ID`` edit
     - 90, 2,156
     - 15, beside the clusters at the ``dsp_regs`` region's bottom edge and
       the ``ahb_regs`` region's
     - +0.553 / +0.584
   * - 3
     - clusters moved about 25 um further from the regions
     - 90, 2,156
     - 9, beside a grid island at the ``dsp_regs`` region's east edge
     - +0.255 / +0.524
   * - 4
     - every island 40 um clear of the units' regions
     - 88, 2,100
     - 12, all in the interpolator's cluster and the pass corner
     - +0.449 / +0.579
   * - 5
     - grid islands 120 um apart in both directions, since two grid rows
       closed up 80 um apart in the band
     - 78, 1,820
     - 6, beside the grid island at (289, 549) in the interpolator's cluster
     - +0.502 / +0.665
   * - 6
     - grid islands kept out of the whole cluster (180 to 580 um)
     - 77, 1,792
     - 13, in the cluster's middle with no island near; dropped
     - +0.601 / +0.541
   * - 7
     - spare flop clocks tied and the antenna stage added, after sign-off
       found 50 open clock pins and 2 antenna violations on layout 5
     - 78, 1,820
     - 5
     - +0.390 / +0.623
   * - 8
     - two islands in each load strip, since a CE word flop in the first
       column channel had no delay cell within reach
     - 98, 2,000
     - 4
     - +0.233 / +0.586
   * - 9
     - five region islands inside the ``ahb_regs`` region, since the ``ID``
       pair from the clusters added 0.81 ns
     - 103, 2,045
     - 5, in the interpolator's cluster and at the pass corner
     - +0.549 / +0.634
   * - 10 (released)
     - repair margins of 0.15 ns for setup and 0.12 ns for hold, from the
       timing correlation
     - 103, 2,045
     - 5, four in the interpolator's cluster, one below the ``ahb_regs``
       region
     - +0.609 / +0.640

Four of the five overflowed routing cells of the released layout sit where
1.3 overflowed, in the band inside the interpolator's cluster, at (462, 552),
(462, 573), (380, 593) and (297, 614) um, one track each. The nearest spares
stand 48 to 131 um from them, in the grid islands at (519, 549) and
(289, 549) um. Layout 6, without those islands, overflowed in the same
cluster by 13 tracks, so they stay. The fifth, one track at (2,450, 2,015) um,
lies just below the ``ahb_regs`` region, 77 um from the nearest region
island, where the register port's wires leave the region.

Antenna stage
-------------

Sign-off's antenna check on layout 5 found two nets into the array's
south-east SRAM, ``din0[2]`` and ``wmask0[3]``, with a met4 ratio of 5,638
and 6,136 against 400, where the router's own check had passed them. Both
ran a 200 um met4 wire up the second column channel to a buffer, and the
sign-off check reads that wire on the SRAM pin's gate alone, while the
router's joins the buffer's gate to it. A diode beside the pin cured one of
the two. Release 1.4 therefore adds a stage between detailed routing and the
finish (``5_3_antenna``): OpenROAD's antenna check, the one that sign-off
runs, reads the routed DEF and lists every net over a rule, the router routes
those nets again on met1 to met3 (``tools/hooks/antenna_layers.tcl``), and
the check runs again and fails the stage if a net is left. On the released
layout it found none; on layout 7 it found one and cured it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Die (um, um2)
     - 2,762.76 x 2,124.32, 5,868,986
     - the same
   * - Placed cells / cell area (sign-off ``placement``)
     - 101,850 / 1,050,658 um2
     - 103,533 / 1,039,849 um2
   * - Spare cells / area
     - none
     - 2,045 / 12,759 um2
   * - Utilization, routed, on the core less the keep-out
     - 70.8%
     - 70.6%
   * - Standard-cell density (cells over the core less the keep-out, the
       macros and their halos)
     - 41.2%
     - 40.8%
   * - Wire length (sign-off)
     - 4,436,907 um
     - 4,394,458 um
   * - Global-route overflow
     - 6 tracks
     - 5 tracks
   * - Worst setup, slow corner (sign-off)
     - +0.724 ns (hclk, ``ahb_wdata[4]`` to ``rdata_q[0]``)
     - +0.670 ns (dsp_clk, lane 13 ``low_product[8]`` to ``product_q[23]``)
   * - Worst hold, fast corner (sign-off)
     - +0.051 ns (a scan path into the transmit FIFO)
     - +0.088 ns (``scan_in[9]`` to lane 29 ``line_sign[1]`` at ``SCD``)
   * - Removal, fast corner / recovery, slow corner
     - +0.066 / +1.750 ns
     - +0.090 / +1.833 ns
   * - dsp_clk insertion and skew, ss
     - 3.221 / 0.496 ns
     - 3.345 / 0.433 ns
   * - cnv_clk insertion and skew, ss
     - 1.148 / 0.062 ns
     - 1.129 / 0.034 ns
   * - hclk insertion and skew, ss
     - 0.931 / 0.047 ns
     - 0.890 / 0.033 ns
   * - IR drop, vccd1 / vssd1
     - 0.930% / 0.892%
     - 0.923% / 0.892%
   * - Power, clock
     - 30.01 mW
     - 31.94 mW
   * - Power, sequential
     - 52.98 mW
     - 52.73 mW
   * - Power, combinational
     - 48.67 mW
     - 46.95 mW
   * - Power, macro (views and 5 mW for each SRAM)
     - 53.46 mW
     - 53.46 mW
   * - Power, total
     - 185.13 mW
     - 185.08 mW

The insertion and skew come from ``make check-clocks-spare`` (func mode,
every sink, the SRAM clock pins and their gates included).

The spares take 0.23 points of utilization, and with every input tied they
draw leakage alone. The cell area and the wires still came out 1% smaller
than in 1.3, since repair with the new margins sized fewer cells up on the
new placement: the combinational group fell by 1.7 mW. The clock group rose
by 1.9 mW, because the tree was built again on a placement that differs
throughout, with dsp_clk's insertion 0.12 ns longer and its skew 0.06 ns
lower. Total power is 185.08 mW against 185.13 mW. The worst setup path is
now a lane product, 0.05 ns below the 1.3 figure, and hold and removal at
the fast corner rose by 0.04 and 0.02 ns.

Timing correlation
------------------

The flow's timer (``scripts/worst_paths.tcl``) extracts the routed layout
with the platform's rule file at both corners, and sign-off's reads its own
OpenRCX SPEF, from the calibre maximum rules at ss and the minimum rules at
ff. The study below was made on the 1.4 layout that commit 4880c1e builds,
before the margins that it set, and on the 1.3 layout, each against a run of
sign-off's slack check on the same layout.

The parasitics alone make the difference. With sign-off's SPEF read into the
flow's timer, its slacks equal sign-off's within 4 ps. The flow's extractor
gives short nets about 28% more capacitance than OpenRCX with the same rules,
which makes logic paths slower in the flow, and the calibre maximum rules give
nets over 50 fF 8% more capacitance and 46% more resistance than the
platform's file, which makes long wires and clock trunks slower at sign-off.
The flow's timing report also picks the reference pins of the port budgets
before it reads the parasitics. Derates are the same in both (taking them
out moves no difference by more than 0.03 ns), the clock network adds
nothing of its own (with ideal clocks the lane path still differs by
+0.101 ns), and neither the SRAM views nor the constraints read change any
of the paths.

.. list-table::
   :header-rows: 1

   * - Step (ns)
     - Lane 4 setup
     - ``tx_last`` setup
     - hclk setup
     - ``scan_in[9]`` hold
   * - Flow
     - 0.549
     - 0.750
     - 0.634
     - 0.093
   * - Reference pins picked after the parasitics
     - 0.000
     - -0.042
     - +0.010
     - +0.017
   * - OpenRCX with the platform's rules
     - +0.137
     - +0.045
     - +0.096
     - -0.011
   * - Calibre rules, maximum at ss and minimum at ff
     - -0.035
     - -0.111
     - -0.062
     - -0.009
   * - Sign-off
     - 0.651
     - 0.641
     - 0.681
     - 0.089

On 1.3 the flow's worst dsp_clk path, into ``lead_words[11]``, goes from
+0.539 to +0.758 ns (extractor +0.235, rules -0.017), which is the 0.19 ns
that the review of 1.3 found. Over the flow's five worst paths of each clock
on that 1.4 layout, sign-off read setup +0.048 to +0.104 ns better on
dsp_clk, +0.009 to +0.016 on cnv_clk and +0.041 to +0.047 on hclk, and hold
-0.004 to +0.037, -0.006 to -0.003 and -0.015 to -0.003 ns.

The margins act where the flow repairs, on the global-route estimate, so
every endpoint there was set beside sign-off. Within 1.5 ns of closure the
transmit inputs into the CE writer read up to 0.12 ns of setup better in the
flow than at sign-off (0.11 ns into ``lead_words`` on 1.3), and below 0.3 ns
of hold the fast corner reads up to 0.107 ns better (0.113 ns on 1.3). With a
hold margin of 0.1 ns such an endpoint could end 0.01 ns short. Release 1.4
therefore repairs with a setup margin of 0.15 ns and a hold margin of
0.12 ns, in its own settings, since the earlier releases must rebuild as
released. The reference pins could be picked after the parasitics in the
flow's reports and repairs instead, which was not done.

On the released layout, with those margins, ``make correlation`` sets the
flow's five worst paths of each clock beside the whole sign-off run of
``--record``:

.. list-table::
   :header-rows: 1

   * - Clock, check
     - Flow (ns)
     - Sign-off (ns)
     - Difference
     - Path
   * - dsp_clk, setup
     - 0.609
     - 0.738
     - +0.129
     - ``u_ce_unit.lead_words[0]`` to ``u_ce_unit.u_reader.p_word[12]`` (sign-off's worst into it starts at ``u_ce_unit.u_reader.base[1]``)
   * - dsp_clk, setup
     - 0.623
     - 0.671
     - +0.048
     - ``u_ec_core.g_lane[13].u_lane.low_product[8]`` to ``u_ec_core.g_lane[13].u_lane.product_q[27]``
   * - dsp_clk, setup
     - 0.625
     - 0.670
     - +0.045
     - ``u_ec_core.g_lane[13].u_lane.low_product[8]`` to ``u_ec_core.g_lane[13].u_lane.product_q[23]``
   * - dsp_clk, setup
     - 0.652
     - 0.783
     - +0.131
     - ``u_ce_unit.lead_words[0]`` to ``u_ce_unit.u_reader.p_word[10]`` (sign-off's worst into it starts at ``u_ce_unit.u_reader.base[1]``)
   * - dsp_clk, setup
     - 0.657
     - 0.728
     - +0.071
     - ``u_ec_core.g_lane[21].u_lane.low_product[8]`` to ``u_ec_core.g_lane[21].u_lane.product_q[26]``
   * - cnv_clk, setup
     - 2.338
     - 2.360
     - +0.022
     - ``adc_data[1]`` to ``u_cnv_link.adc_capture[1]``
   * - cnv_clk, setup
     - 2.343
     - 2.363
     - +0.020
     - ``adc_data[7]`` to ``u_cnv_link.adc_capture[7]``
   * - cnv_clk, setup
     - 2.344
     - 2.364
     - +0.020
     - ``adc_data[2]`` to ``u_cnv_link.adc_capture[2]``
   * - cnv_clk, setup
     - 2.349
     - 2.371
     - +0.022
     - ``adc_data[9]`` to ``u_cnv_link.adc_capture[9]``
   * - cnv_clk, setup
     - 2.350
     - 2.374
     - +0.024
     - ``adc_data[12]`` to ``u_cnv_link.adc_capture[12]``
   * - hclk, setup
     - 0.640
     - 0.699
     - +0.059
     - ``ahb_wdata[6]`` to ``u_ahb_regs.rdata_q[0]`` (sign-off's worst into it starts at ``ahb_wdata[4]``)
   * - hclk, setup
     - 0.899
     - 0.961
     - +0.062
     - ``ahb_wdata[6]`` to ``u_ahb_regs.rdata_q[17]``
   * - hclk, setup
     - 0.928
     - 0.988
     - +0.060
     - ``ahb_wdata[4]`` to ``u_ahb_regs.rdata_q[20]``
   * - hclk, setup
     - 0.945
     - 0.997
     - +0.052
     - ``ahb_wdata[4]`` to ``u_ahb_regs.rdata_q[4]``
   * - hclk, setup
     - 0.959
     - 1.021
     - +0.062
     - ``ahb_wdata[6]`` to ``u_ahb_regs.rdata_q[31]``
   * - dsp_clk, hold
     - 0.093
     - 0.091
     - -0.002
     - ``scan_in[12]`` to ``u_ec_core.g_lane[29].u_lane.high_product[9]``
   * - dsp_clk, hold
     - 0.096
     - 0.088
     - -0.008
     - ``scan_in[9]`` to ``u_ec_core.g_lane[29].u_lane.line_sign[1]``
   * - dsp_clk, hold
     - 0.097
     - 0.091
     - -0.006
     - ``scan_in[10]`` to ``u_ec_core.g_lane[28].u_lane.operand_tap_q[15]``
   * - dsp_clk, hold
     - 0.107
     - 0.105
     - -0.002
     - ``scan_in[11]`` to ``u_ec_core.g_lane[28].u_lane.high_product[19]``
   * - dsp_clk, hold
     - 0.110
     - 0.113
     - +0.003
     - ``scan_in[13]`` to ``u_ec_core.g_lane[29].u_lane.line_magnitude[13]``
   * - cnv_clk, hold
     - 0.163
     - 0.159
     - -0.004
     - ``u_cnv_reset_sync.sync_meta`` to ``u_cnv_reset_sync.sync_out``
   * - cnv_clk, hold
     - 0.185
     - 0.180
     - -0.005
     - ``u_cnv_link.g_to_cnv[2].u_tx_wr_sync.sync_meta`` to ``u_cnv_link.g_to_cnv[2].u_tx_wr_sync.sync_out``
   * - cnv_clk, hold
     - 0.185
     - 0.181
     - -0.004
     - ``u_cnv_link.g_to_cnv[1].u_rx_rd_sync.sync_meta`` to ``u_cnv_link.g_to_cnv[1].u_rx_rd_sync.sync_out``
   * - cnv_clk, hold
     - 0.187
     - 0.181
     - -0.006
     - ``u_cnv_link.g_to_cnv[1].u_tx_wr_sync.sync_meta`` to ``u_cnv_link.g_to_cnv[1].u_tx_wr_sync.sync_out``
   * - cnv_clk, hold
     - 0.188
     - 0.183
     - -0.005
     - ``u_cnv_link.u_link_enable_to_cnv.sync_meta`` to ``u_cnv_link.u_link_enable_to_cnv.sync_out``
   * - hclk, hold
     - 0.162
     - 0.159
     - -0.003
     - ``u_hclk_reset_sync.sync_meta`` to ``u_hclk_reset_sync.sync_out``
   * - hclk, hold
     - 0.172
     - 0.154
     - -0.018
     - ``ahb_wdata[14]`` to ``u_ahb_regs.framing_q[15]``
   * - hclk, hold
     - 0.189
     - 0.185
     - -0.004
     - ``u_ahb_regs.u_cnv_in_reset_sync.sync_meta`` to ``u_ahb_regs.u_cnv_in_reset_sync.sync_out``
   * - hclk, hold
     - 0.192
     - 0.188
     - -0.004
     - ``u_ahb_regs.u_tx_drained_sync.sync_meta`` to ``u_ahb_regs.u_tx_drained_sync.sync_out``
   * - hclk, hold
     - 0.197
     - 0.189
     - -0.008
     - ``u_ahb_regs.u_dsp_stop_ack_sync.sync_meta`` to ``u_ahb_regs.u_dsp_stop_ack_sync.sync_out``

The worst path of each check as sign-off's timer reports it, in the whole
run of the released layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - Setup, ss, func
     - +0.670
     - lane 13 ``low_product[8]`` to ``product_q[23]``
   * - Hold, ff, func and shift
     - +0.088
     - ``scan_in[9]`` to lane 29 ``line_sign[1]`` at ``SCD``
   * - Hold, ss, func
     - +0.403
     - the same path
   * - Removal, ff
     - +0.090
     - ``u_dsp_reset_tree.tree_leaf[2]`` to lane 2 ``g_tap[1].tap_value[5]``
   * - Recovery, ss
     - +1.833
     - ``u_dsp_reset_tree.tree_leaf[47]`` to ``u_ce_unit.capture_en[3]``
   * - Setup, ss, cnv_clk (the worst at tt and ff)
     - +2.360
     - ``adc_data[1]`` to ``u_cnv_link.adc_capture[1]``
   * - Setup, ss, hclk
     - +0.699
     - ``ahb_wdata[4]`` to ``u_ahb_regs.rdata_q[0]``

Over these paths sign-off reads setup 0.02 to 0.13 ns better than the flow,
and hold within 0.02 ns either way. With the new margins the flow keeps its
setup figures on the safe side, and the worst hold path at the fast corner
is a scan input, whose budget both timers read alike.

Checks on the 1.4 layout
------------------------

Every check below was run on the released layout and passed, each bad case
by failing as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Whole sign-off, ``signoff/kenora_ec_spare.toml`` with ``--record``,
       on the released layout
     - ``SIGNOFF PASS kenora_ec-spare: 30 passed; not applicable: frozen,
       levels, faults, record``: bench, gate simulation, coverage (99.2%
       lines, 98.4% branches), mutants (30 of 30 and 20 of 20), equivalence,
       DRC, LVS, antennas, timing, power and IR
   * - ``make spare-report``, ``make spare-report-bad``
     - every case and rule passes; the copy without the islands beside
       ``dsp_regs`` fails
   * - ``make equiv-spare``, ``make equiv-spare-bad``
     - the final netlist equals the 1.2 RTL; a swapped gate is found and
       named
   * - ``make scan-shift-spare``
     - 16 chains, 13,685 flops, the 50 spare flops on no chain and not
       counted
   * - ``make reset-x-spare``, ``make reset-x-spare-rtl``
     - 8 control outputs known after reset in 8 seeds, on the final netlist
       and the RTL
   * - ``make check-clocks-spare``
     - every clock within its limits at every corner in both modes
   * - ``make check-floorplan-spare``, ``make check-floorplan-spare-bad``
     - every floorplan and scan target met; the copy with the history SRAM
       in the pass fails
   * - ``make check-abutments-spare``
     - no abutting pair that breaks npc spacing
   * - ``make check-gating-spare``, ``make check-gating-spare-bad``
     - 20 SRAM clock pins pulse only with an access; the copy with one gate
       enabled for good fails at that pin

Failed or unchecked
-------------------

- The floorplan check measures utilization on the floorplan, before the
  islands exist, so its 68.8% leaves out the spares. The routed figure above
  counts them.
- The ``ID`` case's slack comes from the flow's timing, not sign-off's. On
  layout 9, the last before the repair margins, sign-off's whole run read
  +1.055 ns at that endpoint against the flow's +1.014 ns. On the released
  layout 10 they read +1.237 and +1.186 ns, the figures of the case table.
- The reach model counts Manhattan wire at one capacitance per um and a
  detour of 1.1. A real metal-only route through a crowded place can be
  longer, and the later change must be timed and checked at sign-off.
- The hold case accepts a delay cell that drives a buffer of its own island
  for 7 flops in the array's channels. Such a fix takes two spares and a wire
  of up to 521 um.
- Kinds held only by the grid and cluster islands are out of reach of the
  array's channels, where the load strips alone hold spares.
- The flow's timing reports and repairs pick the reference pins of the port
  budgets before they read the parasitics, which moved port paths by up to
  0.09 ns against sign-off on 1.3. The margins cover it. The flow was not
  changed, since the stages are shared with the earlier releases.
- The metal-only change that uses the spares, with the base layers of this
  release held, is not part of release 1.4 and was not tried.
