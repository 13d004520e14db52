Reference run at 46 lanes
=========================

``LANES`` went from 40 to 46 in the RTL (85,530 cells after synthesis), and
the reference run in ``build/flow`` was made with the flow of
``flow_try2_route``.

Placement
---------

After the writer's counters moved a cycle later, the worst dsp_clk paths at
placement (ideal clocks, before any setup repair) are in the lanes and the
adder tree::

    u_ec_core.g_lane[22].u_lane.operand_sample_q[0] -> low_product[19]   -0.911
    u_ec_core.g_lane[20].u_lane.product_q[13]       -> u_ec_core.sum_1[5][28]  -0.595

Setup repair after the clock tree closes them (dsp_clk +0.175 ns), so no RTL
change is asked for.

Global routing
--------------

With 15 % more lanes the pass between the CE array and the history SRAM
overflowed again, 2,166 tracks over the adjusted capacity on 1,271 edges,
all with free tracks. The two SRAMs meet only at their corners there, and the
placer had filled the pass with logic. The soft blockage of such a corner
pass now reaches one channel further each way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner blockage as the gap
     - One channel wider
   * - Overflow against adjusted capacity (tracks)
     - 2,166
     - 1,222
   * - Tightest area
     - 127 %
     - 124 %
   * - dsp_clk setup WNS, global routes (ns)
     - 0.033
     - 0.203
   * - Router DRC violations
     - 0
     - 0
   * - dsp_clk setup WNS, extracted (ns)
     - \-0.006
     - 0.161
   * - Hold WNS, ff, extracted (ns)
     - 0.088
     - 0.090

The overflow is still not zero, and detailed routing was started on it
because every such edge had free tracks. The router ended clean::

    Routing: 0 router DRC violations
    [INFO ANT-0002] Found 0 net violations.

Sign-off timing
---------------

A first ``signoff run ... --only slack,electrical`` on this layout failed two
ways::

    fail slew/func/ss_100C_1v60: 220 pins over; worst u_ce_unit.g_macro[8].u_sram.u_macro/addr1[6]
         0.5033 ns (at most 0.04); listed pins need set_max_transition on the design
    fail setup/shift/ss_100C_1v60: -1.6417 ns (at least 0), adc_data[0] to
         u_cnv_link.adc_capture[0]$_DFF_N_/D; 14 of 28027 endpoints miss

The slew limit that stands in for the SRAM pins' own was set on dsp_clk's
data paths, and sign-off reads only a limit on the design. Both mode files
now set ``set_max_transition 0.75 [current_design]``.

In shift mode the tester's inputs counted from the rising edge, 20 ns late
at most, and the ADC flops capture on the falling edge at 20 ns. Counting
``adc_data`` from the falling edge as well turned the miss into a hold miss
of 0.050 ns at the fast corner. Holding it in the flow's constraints made
repair put 3.2 ns of delay cells on each ADC input, which left the
functional ADC setup at -0.004 ns, so that was taken back. The shift mode
now counts the latest change from the falling edge and the earliest from the
rising one: the tester changes ``adc_data`` at the rising edge, and the ADC
flops see it stable at the falling edge. The second of the two input delays
needs ``-add_delay``, since OpenSTA cannot replace a delay that has a
reference pin, and sign-off stopped on it once.

The first whole sign-off run of this layout (``signoff_first``) also found
that the trunk's repeaters and nets shared names, which stopped every check
that reads the final netlist, and that the SRAM cell in the GDS was only its
LEF view. The trunk nets are now ``dsp_clk_trunk_net_N``, and
``merge_gds.py`` reads the SRAM's own GDS over that view and checks that
every cell the DEF places has drawn layout. The SRAM cell in the merged GDS
now has the same shapes on all 39 layers as the kit's file.

Final figures
-------------

After these changes the whole layout was built again. The figures below are
those of that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without fill and taps
     - 105,422
   * - Cell area, without fill and taps
     - 1,053,743 um2
   * - Die
     - 3,077.4 x 2,382.7 um
   * - Worst setup slack, ss, extracted
     - 0.305 ns (dsp_clk), TNS 0
   * - Worst hold slack, ff, extracted
     - 0.092 ns (removal), 0.113 ns (dsp_clk)
   * - Global routing overflow against adjusted capacity
     - 1,216 tracks, all edges with free tracks
   * - Router DRC violations, antenna violations
     - 0, 0
   * - ``make check-clocks``
     - FAIL: dsp_clk 4.649 ns insertion at ss, limit 4.0, skew 0.380 ns
   * - ``make check-clocks-bad``
     - PASS (the check rejects 10 ps and 0.5 ns)
   * - ``make scan-shift``, ``make reset-x`` on the placed and final netlists
     - PASS, 16 chains, 13,636 flops
   * - ``make check-floorplan``
     - PASS
   * - ``signoff ... --only crossings,structure``
     - PASS, 15 crossing entries, no unlisted crossing
   * - ``signoff ... --only slack,electrical``
     - PASS, setup 0.369 ns, hold 0.084 ns, 48 of 48 items
   * - ``signoff ... --only parasitics``
     - PASS, the renamed trunk nets included

The clock check fails only dsp_clk at the slow corner. At 40 lanes the same
flow gave 3.993 ns. The tree below the tap is 3.8 to 4.0 ns deep at the slow
corner, 11 to 14 levels, because the trees behind the clock gates take up to
1.48 ns (interpolator, 626 sinks) and 1.26 ns (an SRAM capture gate), and the
tap's tree must reach those gates 1.85 ns before the other registers
(CTS-0927).

What was not checked: the power grid, IR drop, DRC and LVS of the new GDS.
The slack figures in the table above the last two rows are the flow's own
estimate with ``rcx_patterns.rules``. Sign-off's, from its own extraction,
are 0.06 ns better for setup and 0.01 ns worse for hold.
