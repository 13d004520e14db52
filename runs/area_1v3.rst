Release 1.3: area recovery
==========================

Release 1.3 is the release 1.2 function in a die of 2,762.76 x 2,124.32 um
(5,868,986 um2), against 3,077.40 x 2,382.72 um (7,332,581 um2) for releases
1.0 to 1.2. Its RTL, bench, model, ID word and register map are those of
release 1.2: ``make lp-src`` makes its sources, and no RTL change was needed.
The stop record of the 1.2 RTL (``runs/stops_1v2.rst``) stands for 1.3 for
the same reason. The layout is the release flow with the settings of
``flow/lp/settings.mk`` and then ``flow/compact/settings.mk`` in
``build/compact/flow`` (``make layout-compact``). Its floorplan, global
placement and clock tree are scripts of release 1.3 alone, in
``flow/compact/``, and its sign-off configuration is
``signoff/kenora_ec_compact.toml`` (``kenora_ec-compact``), with goals of
``die_area_um2`` at most 5,870,000 and ``power_mw`` at most 200.

The 1.3 figures below come from the whole sign-off run of that configuration
on the layout that commit 5221c92 and its successors build, with
``--record``, and from the flow's own logs and reports of that layout. The 1.2 figures come from the whole run of
``signoff/kenora_ec_lp.toml`` on the 1.2 layout (commit 1a7a5ee). Every power,
timing and IR figure that involves an SRAM rests on the kit's typical-only
SRAM views and is an estimate.

.. image:: ../doc/layout_1v3.png

The placed 1.3 layout (``make layout-image-compact``): the CE array in the
north-west, the history SRAM at the west end of the south strip, the lanes
in the band, the south strip and the east strip, and the keep-out at the
south-east corner.

Floorplan as derived and as built
---------------------------------

The specification's section "Release 1.3 floorplan" derives the outline, the
macro places, the channels, the band, the placement density and the pin
regions. The layout built them as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Derived
     - Built (``2_1_floorplan.log``, ``3_1_place_gp.log``)
   * - Die
     - about 2,762 x 2,125 um at 1.3:1, at most 5,870,000 um2
     - 2,762.76 x 2,124.32 um, 5,868,986 um2
   * - CE array
     - 3 x 3 in the north-west, bottom edge near 695 um
     - right edge 2,210.30 um, bottom edge 695.16 um
   * - East strip
     - about 470 um
     - 472.22 um, of which a 70 um channel along the array is kept free of
       logic
   * - History SRAM
     - south strip, west of the keep-out, read port facing the delay line
     - (40.48, 81.06) to (723.58, 497.60) um, R0
   * - Band to the array
     - under 200 um, placeable
     - 197.56 um: a 60 um channel under the array and 137.56 um of rows
   * - Utilization
     - about 70%
     - 67.3% at the floorplan, 70.8% routed
   * - Placement density
     - above the cells' 48% of the placeable area
     - 0.60
   * - dsp_clk trunk
     - about 640 um, repeaters inside the die
     - 644 um, inverters at 322 and 644 um, tap at (1,390.5, 635.0) um

The utilization counts the cells and macros over the core less the keep-out,
from the sign-off figures ``cell_area_um2`` and ``macro_area_um2``.

Wire table against the global route
-----------------------------------

``make wire-table-compact`` writes ``runs/wire_table_1v3.rst`` from the placed
layout and its global route. The specification keeps its tightest cuts. The
estimate, which spreads each net's spanning tree over the open space, read
within 20% of the routed count on the channels and the band, and low on the
junctions and the pass, where routed wires turn. The table of an earlier
placement found the array's east edge full (151 of 151 tracks, 121 of the 149
nets with a pin placed in it), so the layout keeps a 70 um channel there. On
the final layout the routes use at most 84% of any channel inside the array,
95% of the first 60 um of the east channel (the table counts the release
channel's width, and the layout keeps 70 um free), 70% of the band and 87% of
the pass, and the overflow that is left sits in two places:

* three routing cells in the band above the history SRAM's north-west
  quarter, inside the interpolator's cluster (one track each, horizontal)
* two routing cells at the array's south-east macro corner (one track each,
  vertical), where the macro covers part of the cell and the read address of
  the array's east column turns north into the east channel

Layouts tried
-------------

Each trial is a full placement and global route of the 1.3 netlist. The
overflow is the global router's final figure, in tracks, and the setup slack
is the flow's dsp_clk figure at global routing, before detailed routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow
     - Setup (ns)
     - What followed
   * - 1
     - History SRAM at the west end, release rules with 100 um gaps blocked,
       density 0.60
     - 38
     - +0.520
     - All of it on one line under the array's south-east corner, where the
       southern lanes' wires turn north. The lanes folded back along the
       south strip, and ``ahb_regs`` sat 900 um below its pins.
   * - 2
     - Pass kept free of logic at that corner (120 x 200 um)
     - 0 to 4
     - +0.409
     - The router's final table read 0 and its last round 4 tracks on 2
       edges. ``ahb_regs`` and ``cnv_link`` stood 900 and 1,000 um from
       their pins, which the plan places them behind.
   * - 3
     - ``ahb_regs`` and all of ``cnv_link`` in regions behind their pins
     - 19 to 187
     - +0.055 to +0.271
     - Wire length +6%. The converter region's west edge overflowed, and
       ``dsp_regs`` followed ``ahb_regs`` into the east strip with the CE
       pointers, whose buses overflowed row channel 1's junction with
       column channel 2.
   * - 4
     - Logic kept out of the strips between the array and the core edge
     - 101
     - +0.235
     - The north strip no longer held the read word's multiplexer, but the
       junction stayed.
   * - 5
     - Only the converter side of ``cnv_link`` behind its pins
     - 161
     - +0.047
     - The junction stayed.
   * - 6
     - ``dsp_regs`` held in the band's east end
     - 34
     - +0.569
     - The junction cleared. The west strip and the array's east edge
       overflowed.
   * - 7
     - The west strip free of logic, a 70 um east channel, the history SRAM
       lined up with column 0
     - 8
     - +0.436
     - First full layout (commit 0e933d3)
   * - 8
     - The CE writer or reader also held in regions
     - 154 to 221
     - +0.177 to +0.296
     - Walls of overflow along the regions' edges; dropped
   * - 9
     - Smaller regions for ``ahb_regs``, the converter side and
       ``dsp_regs``, and a 60 um channel under the array
     - 6
     - +0.801
     - Released (commit 5221c92)
   * - 10
     - Density 0.55, 0.57 or 0.65, pass 150 x 240 or 160 x 240 um, channel
       under the array 40 or 50 um, east channel 80 um, a channel along the
       history SRAM's east edge
     - 2 to 14
     - +0.122 to +0.627
     - No setting cleared both places. Density 0.57 left 2 tracks with
       +0.111 ns after routing, against +0.539 ns for the released layout.

Three floorplans were tried for the overflow. Each keeps every other target.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Cause of the rest
   * - A: history SRAM at the west end of the south strip, release channels
       (the released floorplan)
     - 6 tracks on 6 edges
     - the two places above
   * - B: history SRAM under the array's column 1 (x 723.8 to 1,406.9 um), so
       that the lanes fill the south strip on both sides of it
     - 86
     - the band on both sides of the SRAM and column channel 1's mouth,
       where the delay line crosses back past the SRAM
   * - C: floorplan A with the column channels at 70 um and row channel 1 at
       73.4 um, as the wire table of layout 3 asked, from the east strip and
       the band
     - 18
     - the band and the array's south-east corner, with 0.67 ns less setup
       slack at global routing

The 1.3 global route therefore ends with 6 tracks of overflow, not none, and
the item stays open. Detailed routing of the released layout ends with no
violation, and every sign-off check passes on it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Die (um, um2)
     - 3,077.40 x 2,382.72, 7,332,581
     - 2,762.76 x 2,124.32, 5,868,986
   * - Placed cells / cell area (sign-off ``placement``)
     - 102,530 / 1,046,949 um2
     - 101,850 / 1,050,658 um2
   * - Utilization, routed
     - 56.1%
     - 70.8%
   * - Standard-cell density (cells over the core less the keep-out, the
       macros and their halos)
     - 26.3%
     - 41.2%
   * - Wire length (sign-off)
     - 4,712,086 um
     - 4,436,907 um
   * - Global-route overflow
     - 9 tracks
     - 6 tracks
   * - Worst setup, slow corner (sign-off)
     - +0.391 ns
     - +0.724 ns (hclk, ``ahb_wdata[4]`` to ``rdata_q[0]``)
   * - Worst hold, fast corner (sign-off)
     - +0.031 ns
     - +0.051 ns (a scan path into the transmit FIFO)
   * - dsp_clk insertion and skew, ss
     - 3.532 / 0.478 ns
     - 3.221 / 0.496 ns
   * - cnv_clk insertion and skew, ss
     - 1.607 / 0.138 ns
     - 1.148 / 0.062 ns
   * - hclk insertion and skew, ss
     - 0.991 / 0.035 ns
     - 0.931 / 0.047 ns
   * - IR drop, vccd1 / vssd1
     - 0.837% / 0.814%
     - 0.930% / 0.892%
   * - Power, clock
     - 34.82 mW
     - 30.01 mW
   * - Power, sequential
     - 52.84 mW
     - 52.98 mW
   * - Power, combinational
     - 49.39 mW
     - 48.67 mW
   * - Power, macro (views and 5 mW for each SRAM)
     - 53.46 mW
     - 53.46 mW
   * - Power, total
     - 190.51 mW
     - 185.13 mW

The insertion and skew come from ``make check-clocks-compact`` and ``make
check-clocks-lp`` (func mode, every sink, SRAM clock pins and their gates
included).

The smaller die shortened the wires by 6% and the clock trees most of all:
the clock group fell by 4.8 mW, with dsp_clk's insertion 0.31 ns lower, and
power by 5.4 mW in all. The dsp_clk skew rose by 0.018 ns to 0.496 ns, as the
tree now reaches the array, the band and the east strip from a tap 640 um
from its pin. The worst hold slack rose from +0.031 to +0.051 ns, now on a scan path
into the transmit FIFO (``position_flag[1]`` of lane 9 to ``tx_memory[5][13]``
at ``SCD``), and removal at the fast corner is +0.066 ns. IR drop rose from
0.84% to 0.93%: the worst cells stand beside the converter pins, south of the
keep-out's top edge, where the met5 straps have only their west feed. The
first estimate was 1.6%.

Worst paths
-----------

``make compact-worst-paths`` reads the five worst setup paths of each clock at
the slow corner and the five worst hold paths at the fast corner from the
final 1.3 layout, as ``make worst-paths`` does for the closing layout of
release 1.0 (``runs/timing_paths.rst``).

::

    Setup, ss                      1.3                                    closing layout
    dsp_clk  0.539 18 levels  dsp_regs.framing_used[24] -> ce_unit.lead_words[11]   0.214 21  g_lane[29].low_product[8] -> product_q[26]
             0.586 23         ce_unit.u_reader.base[1] -> u_reader.p_word[9]         0.249 29  g_lane[27].position_sample[11] -> g_lane[26] tap
             0.681 21         u_reader.base[1] -> p_word[12]                         0.298 20  g_lane[1].product_q[5] -> ec_core.sum_1[0][29]
    cnv_clk  2.324  1         adc_data[4] -> cnv_link.adc_capture[4]                 2.746  1  adc_data[7] -> adc_capture[7]
    hclk     0.691 22         ahb_wdata[4] -> ahb_regs.rdata_q[0]                    0.303 24  ahb_wdata[5] -> rdata_q[4]

    Hold, ff
    dsp_clk  0.071  0         g_lane[3].low_product[4] -> low_product[3] (scan)      0.093  2  tx_data[1] -> ce_unit.u_writer.queue_data[0][1]
    cnv_clk  0.157  0         u_cnv_reset_sync.sync_meta -> sync_out                 0.160  0  same
    hclk     0.160  1         ahb_ready -> ahb_regs.ready_history[0]                 0.122  2  same

On the 1.3 layout the lanes' arithmetic has more slack than on the closing
layout, and the worst dsp_clk paths are the CE unit's configuration and read
pointer paths, whose registers the regions moved to the band. They are cell
delay as before (7.4 to 7.7 ns of cells, under 3 ps of wire). The worst hold
paths are scan paths (``SCD``) between neighbouring flops, which repair leaves
at the margin. The flow reads these from its own extraction, and the
sign-off figures above are the ones that count.

What failed or was not checked
------------------------------

* The global route ends with 6 tracks of overflow after three floorplans, as
  above. Detailed routing is clean.
* ``cnv_link`` as a whole is not behind the converter pins. Only its
  converter side is; its FIFO storage stands between the transmit path and
  the echo core, where the placer put it, since holding it behind the pins
  cost 50 to 90 tracks of overflow.
* The wire table's estimate reads low for the junctions and the pass, and its
  85% sizing rule is a judgement from six cuts of the 1.2 and 1.3 routes.
* The placement varies with small changes: the trials above spread over 2 to
  14 tracks and 0.5 ns of setup slack for settings that a reader would call
  equal. The released settings were chosen for their slack with the
  overflow near the least seen.
* No ADSL2+ power figure was made, and glitch power is left out, as in 1.2.
