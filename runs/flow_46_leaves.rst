Reference run with leaf buffers behind the clock gates
======================================================

``build/flow`` was rebuilt with the leaf buffers of ``flow_try4_gate_leaves``,
the only change of the three clock tree attempts that was kept. The stages
before the clock tree were not changed. The flow took about 2.5 minutes from
the tree to the GDS on 8 threads. The move of the history SRAM in
``flow_try5_pass`` came later, and ``flow_46_east_edge`` replaces this run as
the reference.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock, both modes
     - ss insertion / skew (ns)
     - tt insertion / skew (ns)
     - ff insertion / skew (ns)
     - Limits (ns)
   * - dsp_clk
     - 4.176 / 0.482
     - 2.366 / 0.255
     - 1.639 / 0.205
     - 4.0 / 0.6
   * - cnv_clk
     - 1.922 / 0.053
     - 1.111 / 0.046
     - 0.767 / 0.035
     - 4.5 / 0.7
   * - hclk
     - 1.992 / 0.092
     - 1.149 / 0.045
     - 0.797 / 0.031
     - 5.0 / 0.7

``make check-clocks`` still fails on dsp_clk at the slow corner, 0.176 ns over
the limit, in both modes::

    func   dsp_clk  ss  insertion  4.176 ns (limit 4.0), skew  0.482 ns (limit 0.6) FAIL

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Group, flow's extraction
     - Setup WNS, ss (ns)
     - Hold WNS, ss (ns)
     - Hold WNS, ff (ns)
   * - dsp_clk
     - 0.445
     - 0.414
     - 0.104
   * - cnv_clk
     - 3.225
     - 0.633
     - 0.160
   * - hclk
     - 0.548
     - 0.607
     - 0.146
   * - asynchronous (recovery, removal)
     - 1.368
     - 0.119
     - 0.110

TNS is 0 in every group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, without fill and taps
     - 103,570
   * - Cell area, without fill and taps
     - 1,043,218 um2
   * - Utilization, cells, taps and SRAMs over the core
     - 55.7 %
   * - Global routing overflow against the adjusted capacity
     - 686 tracks at the first route, 661 after repair, all with free tracks
   * - Router DRC violations, antenna violations
     - 0, 0
   * - ``conb_1`` cells abutting a logic cell
     - 0 of 12

Sign-off
--------

``signoff run signoff/kenora_ec.toml --only slack,electrical,parasitics,routing,antenna,placement,macros,grid``
passed all eight groups in 11 minutes::

    PASS  slack        48 of 48 items passed, 329 s
    PASS  routing      6 of 6 items passed, 646 s
    figures: ... setup_slack_ns=0.53851 hold_slack_ns=0.092967

Setup slack is 0.539 ns (func, ss) and hold slack 0.093 ns (ff, both modes).
Paths through the SRAMs rest on their typical timing views and are estimates.

The project's own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - FAIL, dsp_clk at ss as above, every other clock and corner within limits
   * - ``make check-floorplan``
     - PASS
   * - ``make scan-shift`` on ``6_final.odb``
     - PASS, 16 chains, 13,636 flops
   * - ``make reset-x`` on ``6_final.v``
     - PASS, 8 control outputs known after reset in 8 seeds

Hand-off views
--------------

``make handoff`` writes the views from ``6_final.odb`` into
``build/flow/handoff`` in half a minute: the LEF abstract, the netlist without
fill, the SDC of each mode as the timer resolves it on the built tree, the GDS,
and a Liberty model and SPEF for each of ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. Each corner has its own session, and its SPEF comes from
sky130A's max, nominal or min RC rules. The clock-to-output of ``rx_data[0]``
at the smallest load is 5.98, 3.24 and 2.14 ns in the three models, so no model
took another corner's delays. The model writer leaves out the exceptions that
have ``-to`` or ``-through`` (the crossing bounds and hold false paths), so
the models may be tighter than the block.

What was not checked
--------------------

DRC and LVS of this GDS, power and IR drop, the equivalence proof and the
gate-level bench were not run on this layout. The npc.2 markers of the first
whole sign-off run were not checked by DRC here: the tie cell padding had
been in every legalization since commit 4831230, and no ``conb_1`` abuts a
logic cell. The three Liberty models and the LEF read back without errors
in the layout tool and in OpenROAD, but no top was timed with them.
