Release 1.4
===========

Release 1.4 of Kenora-EC is commit 02d3dcf. It is release 1.3 with 2,045
spare cells in 103 islands for metal-only changes, with the same function,
outline, pins and targets and every limit and target of release 1.3 met
(``runs/spare_1v4.rst``). Its RTL, testbench, model, ID word and register map
are those of releases 1.2 and 1.3, from the same patched sources, and its
sign-off configuration is ``signoff/kenora_ec_spare.toml``
(``kenora_ec-spare``). The stop record of the 1.2 RTL (``runs/stops_1v2.rst``)
stands for release 1.4, since the RTL is the same.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clean clone of
     - Verdict
   * - ``make signoff-1v4``: the 1.4 layout from the RTL, its hand-off views
       with the abstract check, its sign-off configuration in full, the
       clock, abutment and floorplan checks on its layout with the
       floorplan's bad case, the reset checks on the RTL and the final
       netlist, scan shift, the proof of the final netlist with its bad case,
       the gating check with its bad case, and the spare report with its bad
       case, 43 minutes on 8 threads
     - 02d3dcf
     - ``signoff-1v4: 0 parts failed``; ``SIGNOFF PASS kenora_ec-spare: 31
       passed; not applicable: frozen, levels, faults``
   * - ``signoff run signoff/kenora_ec_spare.toml --release``, in the same
       clone after ``make signoff-1v4``
     - 02d3dcf
     - ``SIGNOFF PASS kenora_ec-spare: 31 passed; not applicable: frozen,
       levels, faults``, 28 minutes, with the same figures. A first such run
       was killed by the kernel for memory during DRC, with a CI dry run and
       another whole sign-off beside it; this one ran beside the sign-off of
       release 1.3 alone
   * - ``make layout``, ``make eco-layout``, ``make layout-lp`` and ``make
       layout-compact``
     - 02d3dcf
     - every final DEF and netlist equal byte for byte to those that the
       runs below signed off (1.0 ``60a83029...``, ECO ``e3617e46...``, 1.2
       ``c06165dd...``, 1.3 ``eddccae1...``), 15 minutes in all
   * - ``make signoff``: the 1.0 layout, the ECO on it, both sign-off
       configurations in full and the project's checks on both layouts
     - 333104b
     - ``signoff: 0 parts failed``; ``SIGNOFF PASS kenora_ec: 31 passed;
       not applicable: frozen, levels, faults``; ``SIGNOFF PASS
       kenora_ec-eco1: 32 passed; not applicable: levels, faults``
   * - ``make signoff-1v2``: the 1.2 layout and everything that its release
       ran
     - 333104b
     - ``signoff-1v2: 0 parts failed``; ``SIGNOFF PASS kenora_ec-lp: 31
       passed; not applicable: frozen, levels, faults``
   * - ``make signoff-1v3``: the 1.3 layout and everything that its release
       ran
     - 333104b
     - ``signoff-1v3: 0 parts failed``; ``SIGNOFF PASS kenora_ec-compact: 31
       passed; not applicable: frozen, levels, faults``, 42 minutes

The sign-off runs of releases 1.0 to 1.3 started from a clean clone of commit
333104b, an hour and a half before the release commit, to use the time.
Between the two commits, of the files that those releases read, only the
Makefile changed (it now includes the correlation table's targets) and
``ci.mk`` (new CI steps and targets, with ``signoff``, ``signoff-1v2`` and
``signoff-1v3`` unchanged); ``runs/signoff.csv`` gained the rows of
``kenora_ec-spare`` alone. The layouts that the release commit builds equal
those that were signed off, byte for byte. Each
clone stood beside the working folder, so its lock check compared the copies
of the locked files, the testbench and the model among them, and passed.
A dry run of ``.ci/run`` from a clean clone of commit 02d3dcf with an empty
HOME passed 17 of 17 steps in 47 minutes, with two whole sign-off runs
beside it.

Sign-off report
---------------

Whole run of the 1.4 configuration in ``make signoff-1v4``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  bench        15 of 15 items passed, 108 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  placement    4 of 4 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 181 s
    PASS  crossings    15 of 15 items passed, 184 s
    PASS  macros       7 of 7 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 269 s
    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        48 of 48 items passed, 279 s
    PASS  corners      12 of 12 items passed, 280 s
    PASS  clocks       22 of 22 items passed, 495 s
    PASS  constrained  19 of 19 items passed, 495 s
    PASS  exceptions   3 of 3 items passed, 496 s
    PASS  sdc          22 of 22 items passed, 496 s
    PASS  routing      6 of 6 items passed, 676 s
    PASS  gatesim      20 of 20 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 740 s
    PASS  power        5 of 5 items passed, 745 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  rtl          7 of 7 items passed, 955 s
    PASS  lvs          10 of 10 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1760 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_ec-spare: 31 passed; not applicable: frozen, levels, faults

Goal items::

    pass bench_samples_per_cnv_cycle: 1 (at least 1)
    pass die_area_um2: 5.869e+06 (at most 7.34e+06)
    pass die_area_um2: 5.869e+06 (at most 5.87e+06)
    pass power_mw: 185.08 (at most 200)

The first die goal is that of the locked limits and the second that of the
1.4 configuration. The figures of the clean-clone run equal those of the
working tree's run with ``--record``: power 185.08 mW (clock 31.94,
sequential 52.73, combinational 46.95, macro 53.46 mW), setup slack +0.670 ns,
hold slack +0.088 ns, removal +0.090 ns, IR drop 0.92% on ``vccd1`` and
0.89% on ``vssd1``, 103,533 placed cells, wire length 4.39 m. The mutants
check caught 30 of 30 and 20 of 20 control mutants, and coverage is 99.17% of
lines and 98.43% of branches. The notes of the run say what its checks left
out: the SRAMs are black boxes to DRC and LVS, the SRAM timing and power rest
on the typical views only, glitch power is left out of the workload's
activity, and 2,020 of 41,931 compare points of the rtl check rest on 20,000
random cycles in place of a proof.

Project checks on the 1.4 layout in ``make signoff-1v4``::

    check-abstract: PASS supply vccd1                 POWER, 69 shapes on met5 at the west and east edges
    check-abstract: PASS supply vssd1                 GROUND, 71 shapes on met5 at the west and east edges
    CHECK-ABSTRACT PASS
    check-clocks: func   dsp_clk  ss  insertion  3.345 ns (limit 4.0), skew  0.433 ns (limit 0.6) ok
    check-clocks: func   cnv_clk  ss  insertion  1.129 ns (limit 4.5), skew  0.034 ns (limit 0.7) ok
    check-clocks: func   hclk     ss  insertion  0.890 ns (limit 5.0), skew  0.033 ns (limit 0.7) ok
    CHECK-CLOCKS PASS
    abutting cells of these pairs in the layout: 0
    PASS  utilization                        68.8% of the core less the keep-out, 68% set
    PASS  outline                            2762.76 x 2124.32 um (5868986 um2), 2762.76 x 2124.32 um set
    PASS  history SRAM                       u_ec_core.u_history.u_sram.u_macro at (40, 81), at the west end, 198 um below the array, 1639 um west of the keep-out
    PASS  pass at the array's corner         (2090, 495) to (2270, 695), clear of the history SRAM
    PASS: check_floorplan.py rejected the history SRAM in the pass of the 1.4 layout
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    SCAN-SHIFT PASS: 16 chains, 13685 flops, every bit shifted through unchanged
    EQUIV PASS: 6_final equals the RTL in functional mode
    PASS: the proof found the swapped gate _082369_
    GATING PASS: 20 pins pulse only with an access
    GATING FAIL: 1 of 20 pins: u_ce_unit.g_macro[4].u_sram.u_macro.clk1
    PASS: check_sram_gating.py rejected the 1.4 layout with u_ce_unit.g_macro[4].u_sram.u_rd_gate.u_cell enabled for good
    SPARE REPORT PASS
    SPARE REPORT FAIL: ctrl_dsp, ctrl_ce, clip_clear, hold
    PASS: spare_report.py rejected the 1.4 layout without the spares beside u_dsp_regs
    signoff-1v4: 0 parts failed

The floorplan check's utilization is that of the placed floorplan with its
scan flops, before the spare islands exist (68.8%). The routed layout's, from
the sign-off cell and macro areas, is 70.6%, spares included. The scan shift
counts 13,685 flops on 16 chains, as in 1.3: the 50 spare flops have no scan
pin and stand on no chain.

Hand-off views
--------------

``make handoff-spare`` in the clone of ``make signoff-1v4`` built the views of
the 1.4 layout below. The abstract, the constraints, the timing models and
the spare list are committed in ``handoff/spare/``, and the rebuilt check of
the 1.4 configuration proves them equal to the built ones (7 of 7). The
abstract is 2,762.76 x 2,124.32 um, with the pins and supplies of release 1.3.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``kenora_ec.gds`` (merged, with the SRAMs)
     - 149,140,070
     - ``152cba35fd6e8e611085714664b35737552e374adc884b6a521c18d3fe4afcc9``
   * - ``kenora_ec.v`` (no fill)
     - 18,153,884
     - ``9f96c5cbfe9a4fd0617373bd7d7ac2af6ed8251a3da763efddbf69dd67745852``
   * - ``kenora_ec_ss_100C_1v60.spef``
     - 149,810,993
     - ``622201e3a72633c013befbf6aa4f0c548740001260f0d4d288afe8a8a87010fa``
   * - ``kenora_ec_tt_025C_1v80.spef``
     - 146,330,188
     - ``7560593835fc94fb8d2a1b223ca153041f5364b5693d9d41dbacc1ed9c09f556``
   * - ``kenora_ec_ff_n40C_1v95.spef``
     - 141,173,163
     - ``27b73db49741ac65d34888e76383fddf903e1928972cfd8e0ff781101d3f9bfe``
   * - ``kenora_ec.lef``
     - 113,194
     - ``0eddfc473ee662919695c3e2c480622d8c9a956ea057037d884f07cd96aaff8e``
   * - ``kenora_ec_func.sdc``
     - 6,774
     - ``ba20af6830dad49fd5683dadc8e43f43bbc158792731210a93d65bf682abf64d``
   * - ``kenora_ec_shift.sdc``
     - 7,188
     - ``7e3159e64940a9f6d878cee4f231ca555bdc4a2116ab70e015ec398fce67ecac``
   * - ``kenora_ec_ss_100C_1v60.lib``
     - 504,147
     - ``94537553975c5abf75d11cf2e304e2d070e488cf005094d81eb2af143101968f``
   * - ``kenora_ec_tt_025C_1v80.lib``
     - 564,512
     - ``b7a99e941212dc9d28975266147d9357d5c5c992f721e72cc96cb9b395462137``
   * - ``kenora_ec_ff_n40C_1v95.lib``
     - 578,157
     - ``f1ef54dc2f57ca4a8036eb9e53cb1ab00cec82ede5ef4112fcfe32d8bcc45e9e``
   * - ``kenora_ec_spares.txt`` (spare list)
     - 118,074
     - ``978bfdde2e18bd33610fa0782edec244ce53c9311cf20d1c691fb5b25aff7d5f``

The GDS checksum changes with each build through its record dates only.

Layout checksums
----------------

These are the final DEF and netlist of the 1.4 layout whose hand-off views
are listed above, as ``make layout-spare`` builds them at 02d3dcf. Release 1.5
starts from this layout, and its edit first checks both files against this
table.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``6_final.def``
     - ``fad94833f5faee54f585d2f8794e44fb9d09ab3edbe160a3d2350e2cf419b197``
   * - ``6_final.v``
     - ``106d5eee321b480bfefb8cde27bdbe61fb6cd80b4b8873ab0b96f882d9f70d22``
