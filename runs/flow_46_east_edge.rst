Reference run with the history SRAM at the east edge
====================================================

``build/flow`` was rebuilt from the floorplan on with the two changes that
were kept: the leaf buffers behind the clock gates (``flow_try4_gate_leaves``)
and the history SRAM flush with the core's east edge (``flow_try5_pass``). It
replaces ``flow_46_leaves`` as the reference. The flow took about 3 minutes
from the floorplan to the GDS on 8 threads.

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
     - 4.180 / 0.470
     - 2.405 / 0.268
     - 1.668 / 0.205
     - 4.0 / 0.6
   * - cnv_clk
     - 1.979 / 0.050
     - 1.143 / 0.033
     - 0.793 / 0.026
     - 4.5 / 0.7
   * - hclk
     - 1.803 / 0.025
     - 1.045 / 0.009
     - 0.731 / 0.012
     - 5.0 / 0.7

Right after the tree the slow-corner insertion was 4.257 ns, as on the old
floorplan. ``make check-clocks`` fails on dsp_clk at the slow corner in both
modes, 0.180 ns over the limit::

    func   dsp_clk  ss  insertion  4.180 ns (limit 4.0), skew  0.470 ns (limit 0.6) FAIL

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Group, flow's extraction
     - Setup WNS, ss (ns)
     - Hold WNS, ss (ns)
     - Hold WNS, ff (ns)
   * - dsp_clk
     - 0.091
     - 0.523
     - 0.109
   * - cnv_clk
     - 3.289
     - 0.607
     - 0.150
   * - hclk
     - 0.646
     - 0.524
     - 0.125
   * - asynchronous (recovery, removal)
     - 2.492
     - 0.205
     - 0.092

TNS is 0 in every group. The dsp_clk setup slack is 0.35 ns smaller than in
``flow_46_leaves``, which placed the same netlist on the old floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global routing overflow against the adjusted capacity
     - 57 tracks at the first route, 44 after repair, all with free tracks
   * - Tightest area
     - (2221.8, 1062.6) um, 105 %
   * - Router DRC violations, antenna violations
     - 0, 0
   * - ``conb_1`` cells abutting a logic cell
     - 0 of 12
   * - Placed cells, without fill and taps
     - 103,354
   * - Cell area, without fill and taps
     - 1,027,877 um2
   * - Utilization, cells, taps and SRAMs over the core
     - 55.5 %

Sign-off
--------

``signoff run signoff/kenora_ec.toml --only slack,electrical,parasitics,routing,antenna,placement,macros,grid``
passed all eight groups in 8 minutes::

    PASS  slack        48 of 48 items passed, 286 s
    PASS  routing      6 of 6 items passed, 457 s
    figures: ... setup_slack_ns=0.21626 hold_slack_ns=0.081793

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ns)
     - ss
     - tt
     - ff
   * - Setup, func
     - 0.216
     - 2.681
     - 2.623
   * - Hold, func and shift
     - 0.193
     - 0.127
     - 0.082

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
ff_n40C_1v95. Each corner and each mode has its own session. The SPEF comes
from sky130A's max, nominal or min RC rules, and the constraints are read only
after extraction, so that the port budgets pick their reference register from
the extracted clock arrivals. The model writer leaves out the exceptions that
have ``-to`` or ``-through`` (the crossing bounds and hold false paths), so
the models may be tighter than the block::

    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through
                       or -to: the model may be too tight.

What was not checked
--------------------

DRC and LVS of this GDS, power and IR drop, the equivalence proof and the
gate-level bench were not run on this layout. The npc.2 markers of the first
whole sign-off run were not checked by DRC here. The tie cell padding stands
before every legalization, and no ``conb_1`` abuts a logic cell. No top was
timed with the hand-off models.
