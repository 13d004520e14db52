Release 1.3
===========

Release 1.3 of Kenora-EC is commit 04bf9c8. It is the release 1.2 function in
a die of 2,762.76 x 2,124.32 um (5,868,986 um2) against the goal of at most
5,870,000 um2, with every limit and target of release 1.2 met
(``runs/area_1v3.rst``). Its RTL, testbench, model, ID word and register map
are those of release 1.2, from the same patched sources, and its sign-off
configuration is ``signoff/kenora_ec_compact.toml`` (``kenora_ec-compact``).
The stop record of the 1.2 RTL (``runs/stops_1v2.rst``) stands for release
1.3, since the RTL is the same.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clean clone of
     - Verdict
   * - ``make signoff-1v3``: the 1.3 layout from the RTL, its hand-off views
       with the abstract check, its sign-off configuration in full, the
       clock, abutment and floorplan checks on its layout with the
       floorplan's bad case, the reset checks on the RTL and the final
       netlist, scan shift, the proof of the final netlist with its bad case,
       and the gating check with its bad case, 39 minutes on 8 threads
     - 04bf9c8
     - ``signoff-1v3: 0 parts failed``; ``SIGNOFF PASS kenora_ec-compact: 31
       passed; not applicable: frozen, levels, faults``
   * - ``signoff run signoff/kenora_ec_compact.toml --release``, in the same
       clone after ``make signoff-1v3``
     - 04bf9c8
     - ``SIGNOFF PASS kenora_ec-compact: 31 passed; not applicable: frozen,
       levels, faults``, 32 minutes, with the same figures
   * - ``make signoff-1v2``: the 1.2 layout and everything that its release
       ran
     - 04bf9c8
     - ``signoff-1v2: 0 parts failed``; ``SIGNOFF PASS kenora_ec-lp: 31
       passed; not applicable: frozen, levels, faults``, 49 minutes after
       its layout
   * - ``make signoff``: the 1.0 layout, the ECO on it, both sign-off
       configurations in full and the project's checks on both layouts
     - 04bf9c8
     - ``signoff: 0 parts failed``; ``SIGNOFF PASS kenora_ec: 31 passed;
       not applicable: frozen, levels, faults``; ``SIGNOFF PASS
       kenora_ec-eco1: 32 passed; not applicable: levels, faults``, 79
       minutes
   * - ``make layout``, ``make eco-layout`` and ``make layout-lp``
     - 04bf9c8
     - every final DEF and netlist equal to the working tree's byte for byte
       (1.0 ``60a83029...``, ECO ``e3617e46...``, 1.2 ``c06165dd...``)

The first two runs shared one clone and the other three another. Each clone
stood beside the working folder, so its lock check compared the copies of
the locked files, the testbench and the model among them, and passed. A dry
run of ``.ci/run`` from a clean clone of commit ac5a595 with an empty HOME
passed 20 of 20 steps in 44 minutes.

Sign-off report
---------------

Whole run of the 1.3 configuration in ``make signoff-1v3``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  bench        15 of 15 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  placement    4 of 4 items passed, 196 s
    PASS  macros       7 of 7 items passed, 205 s
    PASS  crossings    15 of 15 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  slack        48 of 48 items passed, 284 s
    PASS  corners      12 of 12 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  clocks       22 of 22 items passed, 450 s
    PASS  constrained  19 of 19 items passed, 451 s
    PASS  sdc          22 of 22 items passed, 451 s
    PASS  exceptions   3 of 3 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 467 s
    PASS  routing      6 of 6 items passed, 559 s
    PASS  gatesim      20 of 20 items passed, 583 s
    PASS  power        5 of 5 items passed, 607 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  lvs          10 of 10 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 1664 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_ec-compact: 31 passed; not applicable: frozen, levels, faults

Goal items::

    pass bench_samples_per_cnv_cycle: 1 (at least 1)
    pass die_area_um2: 5.869e+06 (at most 7.34e+06)
    pass die_area_um2: 5.869e+06 (at most 5.87e+06)
    pass power_mw: 185.13 (at most 200)

The first die goal is that of the locked limits and the second that of the
1.3 configuration. The figures of the clean-clone run equal those of the
working tree's run with ``--record``: power 185.13 mW (clock 30.01,
sequential 52.98, combinational 48.67, macro 53.46 mW), setup slack +0.724 ns,
hold slack +0.051 ns, removal +0.066 ns, IR drop 0.93% on ``vccd1`` and
0.89% on ``vssd1``, 101,850 placed cells, wire length 4.44 m. The mutants
check caught 30 of 30 and 20 of 20 control mutants, and coverage is 99.17% of
lines and 98.43% of branches. As in the earlier releases, the notes of the
run say what its checks left out: the SRAMs are black boxes to DRC and LVS,
density was not checked, the SRAM timing and power rest on the typical views
only, glitch power is left out of the workload's activity, and 2,020 of
41,931 compare points of the rtl check rest on 20,000 random cycles in place
of a proof.

Project checks on the 1.3 layout in ``make signoff-1v3``::

    check-abstract: PASS supply vccd1                 POWER, 69 shapes on met5 at the west and east edges
    check-abstract: PASS supply vssd1                 GROUND, 71 shapes on met5 at the west and east edges
    CHECK-ABSTRACT PASS
    check-clocks: func   dsp_clk  ss  insertion  3.221 ns (limit 4.0), skew  0.496 ns (limit 0.6) ok
    check-clocks: func   cnv_clk  ss  insertion  1.148 ns (limit 4.5), skew  0.062 ns (limit 0.7) ok
    check-clocks: func   hclk     ss  insertion  0.931 ns (limit 5.0), skew  0.047 ns (limit 0.7) ok
    CHECK-CLOCKS PASS
    abutting cells of these pairs in the layout: 0
    PASS  utilization                        68.8% of the core less the keep-out, 68% set
    PASS  outline                            2762.76 x 2124.32 um (5868986 um2), 2762.76 x 2124.32 um set
    PASS  history SRAM                       u_ec_core.u_history.u_sram.u_macro at (40, 81), at the west end, 198 um below the array, 1639 um west of the keep-out
    PASS  pass at the array's corner         (2090, 495) to (2270, 695), clear of the history SRAM
    PASS: check_floorplan.py rejected the history SRAM in the pass at the array's south-east corner
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    SCAN-SHIFT PASS: 16 chains, 13685 flops, every bit shifted through unchanged
    EQUIV PASS: 6_final equals the RTL in functional mode
    PASS: the proof found the swapped gate _082369_
    GATING PASS: 20 pins pulse only with an access
    GATING FAIL: 1 of 20 pins: u_ce_unit.g_macro[4].u_sram.u_macro.clk1
    PASS: check_sram_gating.py rejected the 1.3 layout with u_ce_unit.g_macro[4].u_sram.u_rd_gate.u_cell enabled for good
    signoff-1v3: 0 parts failed

The floorplan check's utilization is that of the placed floorplan with its
scan flops (68.8%). The routed layout's, from the sign-off cell and macro
areas, is 70.8%. The reset checks ran on the 1.2 RTL, which is the 1.3 RTL,
and on the 1.3 netlist. The gating check read the workload activity of the
whole run. Its bad case ties the enable of one CE read gate high on a copy of
the 1.3 layout and fails on that pin alone.

Hand-off views
--------------

``make handoff-compact`` in the clone of ``make signoff-1v3`` built the views
of the 1.3 layout below. The abstract, the constraints and the timing models
are committed in ``handoff/compact/``, and the rebuilt check of the 1.3
configuration proves them equal to the built ones. The abstract is 2,762.76 x
2,124.32 um, with the pins that the integration notes list.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``kenora_ec.gds`` (merged, with the SRAMs)
     - 145,597,948
     - ``3a1b877a13ce163769348636330a54b1d991ca9139526b412b150c1080283369``
   * - ``kenora_ec.v`` (no fill)
     - 17,964,991
     - ``11b50c5c0c0410b340a78c0aa335b29de251380f723a71502f8c2979b85507bc``
   * - ``kenora_ec_ss_100C_1v60.spef``
     - 147,014,984
     - ``af65bdc4badbd3d4c0a55854c6df55bb22ed7395bb46f8508def002c62d4051b``
   * - ``kenora_ec_tt_025C_1v80.spef``
     - 143,682,647
     - ``1cc5591163d6a9b2a5ce107a56046a437a9f184873ef42d9324f436180085b2d``
   * - ``kenora_ec_ff_n40C_1v95.spef``
     - 138,863,166
     - ``ba0d523f06aedf0ba0359f3388bad6d57b0ad83d364c94f2adca043d895a3e29``
   * - ``kenora_ec.lef``
     - 112,264
     - ``b071d149e3b317e66e02a85e8328cd1584810d57386f8feb4a0ba72982720f46``
   * - ``kenora_ec_func.sdc``
     - 6,749
     - ``5c1ed4b4e740d9ea3a00e1d1e26c69fcecd8441c3e9ecb6a13659741928f7c02``
   * - ``kenora_ec_shift.sdc``
     - 7,163
     - ``66e2bbf57e91fa8dd14037b965c97a5d4fca122fd15d3dfa706eeaec96fab7a4``
   * - ``kenora_ec_ss_100C_1v60.lib``
     - 503,607
     - ``1c6f6c81702cb705d6fda780782f062c558ce74a9a09d3c2c9e5143c2d2802b9``
   * - ``kenora_ec_tt_025C_1v80.lib``
     - 567,101
     - ``b9065668383974aeebe3cb3d505fb7e9bc42e0e0839642f429748070021a34df``
   * - ``kenora_ec_ff_n40C_1v95.lib``
     - 579,662
     - ``4113afe3be4d395af7ea148b673c27d99f708a9132d5a7e89f52d7a784c03269``

Every view but the GDS has the same checksum in the working tree's build.
The GDS differs in the dates of its records, so its checksum names this
build.

Releases 1.0 to 1.2
-------------------

The RTL, patches, constraints, flow scripts, settings and sign-off
configurations of releases 1.0 to 1.2 are unchanged. The 1.3 floorplan,
placement and tree are files of their own in ``flow/compact/``, read only
when ``RELEASE_COMPACT`` is 1, and the floorplan check takes the 1.3 places
by new arguments whose defaults keep its earlier output. Plain ``make
handoff`` leaves the 1.3 views out, which come from ``make
handoff-compact``.

What stays open
---------------

- Global routing of the 1.3 layout ends 6 tracks over its adjusted capacity
  on 6 gcell edges, where the plan asks for none. Three floorplans missed
  zero (6, 86 and 18 tracks), as ``runs/area_1v3.rst`` records, and detailed
  routing is clean.
- Only the converter side of ``cnv_link`` is held behind the converter pins;
  its FIFO storage stands where the placer put it.
- dsp_clk skew is 0.496 ns against 0.6 ns at the slow corner, and the hold
  and removal slacks at the fast corner are +0.051 and +0.066 ns, all met.
- No power figure was made for ADSL2+, and glitch power is left out of the
  workload's activity.
- The equivalence proof gives no answer on a gate swapped deep in the
  interpolator's datapath (signoff/pending, ``equiv-bad-datapath``).
- Every figure that involves an SRAM is an estimate.
