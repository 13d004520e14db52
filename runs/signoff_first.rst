First whole sign-off run
========================

The first routed layout at 46 lanes (run ``flow_46`` in the table) was
copied aside and judged by the whole sign-off command in both modes at every
corner, with coverage and mutants left out because they had just passed on
the same RTL. The layout came from commit 3a27795 with the flow scripts of
that hour, which were not yet committed. The run took 41 minutes, most of it
in DRC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (logic)
     - 85,001
   * - placed cells with taps, fill aside
     - 103,291
   * - utilization
     - 55.7%
   * - die
     - 7.33 mm2
   * - setup slack, func, ss / tt / ff
     - +0.257 / +2.583 / +2.534 ns
   * - hold slack, func, ss / tt / ff
     - +0.222 / +0.130 / +0.072 ns
   * - setup slack, shift, ss
     - -1.642 ns
   * - dsp_clk latency / skew (sign-off's own figures)
     - 4.776 / 0.382 ns

Passed: lock, design, size, antenna, grid, macros, corners, placement,
constrained, clocks, exceptions, sdc, routing and goals. The others failed
for these causes.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - ``Cannot add cell \dsp_clk_trunk_1 because a signal with the same name
       was already created``
     - the trunk buffers and their nets share names, so the final netlist
       cannot be read
   * - parasitics
     - ``2 of 108490 loaded nets have no or partial parasitics:
       dsp_clk_trunk_1, dsp_clk_trunk_2``
     - the same trunk nets
   * - electrical
     - ``220 pins over; worst ...u_macro/addr1[6] 0.5033 ns (at most 0.04);
       listed pins need set_max_transition on the design``
     - the constraints limit data slew per clock, not on the design
   * - slack
     - ``setup/shift/ss_100C_1v60: -1.6417 ns, adc_data[0] to
       u_cnv_link.adc_capture[0]``
     - the shift budget of 20 ns on ``adc_data`` meets the falling-edge
       capture at 20 ns
   * - drc
     - ``rule/npc.2: 12`` markers
     - tie cells placed against some cells, as the kit is known to do
   * - lvs
     - ``gds/macros: 1 macros differ from their own GDS files``
     - the GDS merge does not take the SRAM cell as the kit draws it
   * - bench
     - ``test=regs`` failed
     - the testbench was being edited while the run read it; the bench
       passes on its own
   * - record
     - no row in ``runs/signoff.csv``
     - not recorded yet

The project's own clock check gave 4.891 ns of dsp_clk insertion at the slow
corner, over the 4.0 ns limit.
