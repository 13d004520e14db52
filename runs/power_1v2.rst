Release 1.2: power recovery
===========================

Release 1.2 is a new full layout of the release 1.1 function with clock gates
in front of every SRAM port and on the lane delay lines. On the 17a workload
at the typical corner it takes 190.5 mW, against 255.5 mW for release 1.1 and
the target of 200 mW. Every port, register and output keeps its 1.1 value in
every cycle: ``make trace-compare`` finds the port traces of the two RTLs
equal on all ten bench runs.

The RTL change is ``lp/rtl.patch``, which ``make lp-src`` applies after the
ECO's patches to a copy in ``build/lp/src``. The layout is the release flow
with the settings of ``flow/lp/settings.mk`` in ``build/lp/flow``
(``make layout-lp``). The 1.2 figures below come from the whole sign-off run
of ``signoff/kenora_ec_lp.toml`` on the layout of commit 198939e, and the 1.1
figures from the whole run of the ECO configuration that release 1.1 records.
Every power, timing and IR figure that involves an SRAM rests on the kit's
typical-only SRAM views and is an estimate.

Where the power went
--------------------

``scripts/power_breakdown.py`` splits a sign-off power run by the groups of
the power report and by unit. Flops and clock gates keep their unit's name
in the flat netlist. Each unnamed cell is counted in the unit of the first
named registers that its output reaches, which placed all but 72 cells
(0.04 mW). The 5 mW that the limits add for each SRAM stands in a row of its
own.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
     - Change
   * - Clock (tree buffers, inverters and gates)
     - 34.77
     - 34.82
     - +0.04
   * - Sequential
     - 59.04
     - 52.84
     - -6.20
   * - Combinational
     - 52.97
     - 49.39
     - -3.58
   * - Macro, SRAM views
     - 58.72
     - 3.46
     - -55.26
   * - Macro, 5 mW each SRAM
     - 50.00
     - 50.00
     - 0
   * - Internal / switching / leakage
     - 133.82 / 71.51 / 0.18
     - 73.02 / 67.31 / 0.18
     - -60.80 / -4.19 / 0
   * - Total (sign-off ``power_mw``)
     - 255.50
     - 190.51
     - -64.99

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
     - Change
   * - Echo lanes (46)
     - 85.33
     - 76.35
     - -8.97
   * - Clock tree buffers and inverters
     - 33.58
     - 32.88
     - -0.70
   * - CE SRAMs (9), views only
     - 52.85
     - 1.92
     - -50.93
   * - History SRAM, view only
     - 5.87
     - 1.54
     - -4.33
   * - ``ec_core`` control, sums and reads
     - 14.28
     - 13.69
     - -0.59
   * - ``ce_unit`` logic
     - 8.89
     - 9.26
     - +0.37
   * - ``cnv_link``
     - 2.00
     - 2.12
     - +0.12
   * - ``dsp_regs``, ``ahb_regs``, history logic, resets
     - 2.69
     - 2.71
     - +0.02
   * - ``tx_interp`` (its clock is gated off on VDSL2)
     - 0.00
     - 0.00
     - 0
   * - SRAMs, 5 mW each
     - 50.00
     - 50.00
     - 0

The SRAM views charge 13.81 pJ on each edge of each port clock whether the
port is selected or not, so in release 1.1 each macro took about 5.85 mW,
nearly all of it in cycles without an access. The lane delay line (39 flops a
lane, 1,794 in all) was the largest group of flops clocked in every cycle
and loaded in one of three: 8.66 mW in 1.1 at 4.8 uW a flop.

Changes and their savings
-------------------------

Each saving is read from the instance report of the 1.2 run against that of
1.1, for the cells that the change touched.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Measured saving
   * - A ``clock_gate`` in front of ``clk0`` and of ``clk1`` in
       ``sram_512x32``, enabled by the port's registered select, with
       ``scan_en`` as test enable
     - 20 gates, each 6 um outside its macro's edge, in front of the clock
       pin
     - SRAM views 58.72 to 3.46 mW, for 0.07 mW in the gates: -55.19 mW
   * - Two clock gates on each lane's delay line, enabled by the shift and
       clear strobes: one for the 33 magnitude flops and one for the three
       sign and three flag flops, which sit beside the lanes that read them.
       The gated flops lose their hold multiplexers.
     - 92 gates
     - lanes -8.97 mW: delay line flops 8.66 to 2.89 mW, gates +0.68 mW,
       the rest of the lanes' cells -3.88 mW, mostly the 1,794 hold
       multiplexers, whose select toggled in two cycles of three
   * - Clock tree: leaf buffers behind the new gates, and a main tree that
       drives 1,794 flops fewer
     - 184 leaf buffers more, 1,838 tree cells against 1,604
     - -0.70 mW, of which +1.39 mW is the new leaf buffers

The other units changed by -0.1 mW in all, with logic that the new
placement moved. Release 1.1 differed from release 1.0 by 0.4 mW on the same
RTL save the ECO, and review R22 allows for 4 mW between two layouts of one
RTL. Release 1.2 is 9.5 mW under the target.

No further gates were added. The next groups by the instance report are the
tap read groups (144 flops, 0.61 mW), the transmit FIFO words (128 flops,
0.55 mW) and the CE window queue (128 flops, 0.55 mW), each worth well under
0.5 mW.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Power
     - Outcome
   * - First
     - One gate for all 39 delay line flops of a lane
     - 189.2 mW
     - Dropped. dsp_clk insertion 4.415 ns at the slow corner after the tree.
       Each lane's sign and flag flops sit beside the lane that reads them,
       up to 800 um from the rest of its line, and a leaf buffer that
       spanned both sides took 0.76 ns after 0.82 ns in the gate.
   * - Second
     - The flow copied a gate for each cluster of its flops more than 150 um
       from the rest (28 copies)
     - 187.9 mW
     - Dropped. Insertion 3.757 ns and skew 0.557 ns, but the equivalence
       proof of the final netlist found no partner for the copied gates
       and left 996 compare points undecided after 600 s.
   * - Third
     - A second gate in the RTL for the sign and flag flops
     - 191.2 mW
     - Insertion 3.548 ns, skew 0.477 ns, proof in 20 s. The die came out
       1.84 um narrower than release 1.0, since the floorplan sizes the core
       from the netlist's area.
   * - Fourth, released
     - The third, with the 1.0 outline held by ``DIE_SIZE``
     - 190.5 mW
     - As below.

Clock tree
----------

Each SRAM gate stands just outside the macro edge that holds its clock pin,
and the designed trunk reaches its clock pin as a sink of the tree, so the
gate's delay (0.29 to 0.39 ns at the slow corner for ``sdlclkp_1``) comes out
of the branch that feeds it. The delay line gates get their own leaf buffers,
as the tap gates do (``flow/lp/cts.tcl``).

.. list-table:: dsp_clk at ss 1.60 V 100 C, extracted, no derates
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Source
   * - Insertion / skew, every sink
     - 3.777 / 0.369 ns
     - 3.532 / 0.478 ns
     - ``make check-clocks-eco``, ``make check-clocks-lp``
   * - Register clock pins
     - 3.408 to 3.777 ns
     - 3.055 to 3.532 ns
     - ``make clock-latency``
   * - SRAM clock pins
     - 3.419 to 3.593 ns
     - 3.059 to 3.431 ns
     - ``make clock-latency``
   * - cnv_clk, hclk insertion / skew
     - 1.507 / 0.099, 1.550 / 0.037 ns
     - 1.607 / 0.138, 0.991 / 0.035 ns
     - ``make check-clocks-eco``, ``make check-clocks-lp``

The skew grew by 0.11 ns. The earliest sinks are now SRAM pins and registers
behind single-sink leaves that the tree builder started early for timing.

Timing
------

.. list-table:: Worst slack on the final layout
   :header-rows: 1

   * - Paths
     - 1.1
     - 1.2
     - Source
   * - Setup, ss, both modes
     - +0.229 ns
     - +0.391 ns
     - sign-off ``slack``
   * - Hold, ff, both modes
     - +0.080 ns
     - +0.031 ns (``tx_data[0]`` to the CE writer's queue)
     - sign-off ``slack``
   * - Tap, capture and interpolator gate enables, setup ss / hold ff
     - +3.238 / +0.472 ns
     - +3.327 / +0.453 ns
     - ``make gate-paths-lp``
   * - SRAM port gate enables, setup ss / hold ff
     - no such gates
     - +4.673 / +0.335 ns
     - ``make gate-paths-lp``
   * - Delay line gate enables, setup ss / hold ff
     - no such gates
     - +3.824 / +0.633 ns
     - ``make gate-paths-lp``
   * - SRAM read data to the capture banks, setup ss / hold ff
     - +2.916 / +4.892 ns
     - +2.856 / +4.789 ns
     - ``make gate-paths-lp``

The gate delay moves the SRAM's read launch 0.3 ns later, and the tree takes
it back, so the read capture paths lose 0.06 ns. The gate enable checks are
timed at both corners by the flow's report and by sign-off's slack check. The
worst hold path is an input that the port budget times from the pin, and it
lost 0.05 ns with the new tree.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Source
   * - Outline
     - 3,077.40 x 2,382.72 um
     - the same
     - sign-off ``placement``
   * - Placed cells / cell area
     - 103,950 / 1,061,441 um2
     - 102,530 / 1,046,949 um2
     - sign-off ``placement``
   * - Wire length
     - 4.90 m
     - 4.71 m
     - sign-off ``routing``
   * - Static IR drop
     - 0.79%
     - 0.84%
     - sign-off ``ir``, estimate
   * - Global routing overflow
     - 4 tracks (1.0 layout)
     - 9 tracks on 9 gcell edges
     - ``build/lp/flow/logs/5_1_grt.log``
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - sign-off ``routing``, ``drc``, ``lvs``

The global-route overflow lies mostly where the horizontal channel between
the first and second rows of the CE array meets the first vertical channel,
beside the read gate of the middle row's west SRAM. Every such edge has free
tracks, and the router ends with no violation.

.. image:: power_1v2.png

The 1.2 layout (``make lp-doc-image``): the 3 x 3 CE SRAM array in the
north-west, the history SRAM in the east strip, the lanes along the south and
east, and the keep-out at the south-east corner, as in release 1.0.

What failed or went unchecked
-----------------------------

- SRAM gating alone was not laid out, so review R22's 200.4 mW for it is not
  measured. Its saving above is read from the 1.2 run's instance report.
- The workload is VDSL2, on which the interpolator's clock is gated off. No
  power figure was made for ADSL2+.
- Sign-off's activity has no cell delays, so glitch power is left out.
- The mutants check sets aside changes to a RAM's pins while it is idle, so
  no mutant was drawn in an SRAM gate's enable. ``make check-gating``
  covers those enables (review R23).
- The hold margin at the fast corner fell from 0.080 to 0.031 ns, on an
  input path that the flow's constraints time with a budget that follows
  the tree.
