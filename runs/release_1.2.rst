Release 1.2
===========

Release 1.2 of Kenora-EC is commit 1a7a5ee. It is a new full layout of the
release 1.1 function with clock gates on the SRAM ports and the lane delay
lines, and it takes 190.5 mW on the 17a workload against the target of
200 mW (``runs/power_1v2.rst``). Its RTL is that of release 1.1 with
``lp/rtl.patch`` applied, its testbench and model are those of release 1.1,
and its sign-off configuration is ``signoff/kenora_ec_lp.toml``
(``kenora_ec-lp``). ID still reads version 2, since the function is that of
release 1.1.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clean clone of
     - Verdict
   * - ``make signoff-1v2``: the 1.2 layout from the RTL, its hand-off views
       with the abstract check, its sign-off configuration in full, the
       clock, abutment, floorplan, reset, scan-shift and equivalence checks on
       its layout with the proof's bad case, the stop record, the trace
       comparison and the gating check with their bad cases, 47 minutes on 8
       threads
     - 1a7a5ee
     - ``signoff-1v2: 0 parts failed``; ``SIGNOFF PASS kenora_ec-lp: 31
       passed; not applicable: frozen, levels, faults``
   * - ``signoff run signoff/kenora_ec_lp.toml --release``, in the same clone
       after ``make signoff-1v2``
     - 1a7a5ee
     - ``SIGNOFF PASS kenora_ec-lp: 31 passed; not applicable: frozen,
       levels, faults``, 34 minutes
   * - ``make signoff``: the 1.0 layout, the ECO on it, the hand-off views of
       both, both of their sign-off configurations in full and the project's
       checks on both layouts, 76 minutes on 8 threads
     - 1a7a5ee
     - ``signoff: 0 parts failed``; ``SIGNOFF PASS kenora_ec: 31 passed; not
       applicable: frozen, levels, faults``; ``SIGNOFF PASS kenora_ec-eco1:
       32 passed; not applicable: levels, faults``

Each clone stood beside the working folder, so its lock check compared the
copies of the locked files, the testbench and the model among them, and
passed.

Sign-off report
---------------

Release run of the 1.2 configuration::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  crossings    15 of 15 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  placement    4 of 4 items passed, 283 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  antenna      1 of 1 items passed, 312 s
    PASS  macros       7 of 7 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 418 s
    PASS  electrical   19 of 19 items passed, 419 s
    PASS  slack        48 of 48 items passed, 423 s
    PASS  corners      12 of 12 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 533 s
    PASS  gatesim      20 of 20 items passed, 568 s
    PASS  constrained  19 of 19 items passed, 644 s
    PASS  clocks       22 of 22 items passed, 644 s
    PASS  sdc          22 of 22 items passed, 644 s
    PASS  exceptions   3 of 3 items passed, 644 s
    PASS  power        5 of 5 items passed, 646 s
    PASS  ir           2 of 2 items passed, 731 s
    PASS  rtl          7 of 7 items passed, 787 s
    PASS  routing      6 of 6 items passed, 795 s
    PASS  lvs          10 of 10 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 2024 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_ec-lp: 31 passed; not applicable: frozen, levels, faults

Goal items::

    pass bench_samples_per_cnv_cycle: 1 (at least 1)
    pass die_area_um2: 7.3326e+06 (at most 7.34e+06)
    pass power_mw: 190.51 (at most 200)

The figures of both whole runs of the 1.2 configuration equal those of the
working tree's run: power 190.51 mW (clock 34.82, sequential 52.84,
combinational 49.39, macro 53.46 mW), setup slack +0.391 ns, hold slack +0.031
ns, 102,530 placed cells. The mutants check caught 30 of 30 and 20 of 20
control mutants, coverage is 99.17% of lines and 98.43% of branches. As in the
earlier releases, the notes of the run say what its checks left out: the SRAMs
are black boxes to DRC and LVS, density was not checked, the SRAM timing and
power rest on the typical views only, glitch power is left out of the
workload's activity, and 2,020 of 41,931 compare points of the rtl check rest
on 20,000 random cycles in place of a proof.

Project checks on the 1.2 layout in ``make signoff-1v2`` (the reset check on
the RTL, then on the final netlist)::

    check-abstract: PASS pin sides                    every pin on its documented edge
    check-abstract: PASS supply vccd1                 POWER, 79 shapes on met5 at the west and east edges
    check-abstract: PASS supply vssd1                 GROUND, 79 shapes on met5 at the west and east edges
    CHECK-ABSTRACT PASS
    check-clocks: func   dsp_clk  ss  insertion  3.532 ns (limit 4.0), skew  0.478 ns (limit 0.6) ok
    check-clocks: func   cnv_clk  ss  insertion  1.607 ns (limit 4.5), skew  0.138 ns (limit 0.7) ok
    check-clocks: func   hclk     ss  insertion  0.991 ns (limit 5.0), skew  0.035 ns (limit 0.7) ok
    CHECK-CLOCKS PASS
    abutting cells of these pairs in the layout: 0
    PASS  utilization                        54.9% of the core less the keep-out, 55% set
    PASS  keep-out routing blockages         met1 to met5
    PASS  chains balanced on dsp_clk         938 to 939 flops
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    SCAN-SHIFT PASS: 16 chains, 13685 flops, every bit shifted through unchanged
    EQUIV PASS: 6_final equals the RTL in functional mode
    PASS: the proof found the swapped gate _082369_
    stops-record: 50 stop events read, every one within its limits
    signoff-1v2: 0 parts failed

Trace comparison and gating check
---------------------------------

The port traces of the 1.1 and the 1.2 RTL, every input and output change
with its time, were compared on the ten bench runs of the 1.2 run list::

    run            end 1.1      end 1.2          s 1.1     s 1.2     MB   changes  differ
    workload       PASS         PASS               1.4       2.4    3.4    236327       0
    adsl           PASS         PASS               2.5       5.3   10.3    693426       0
    stops_seed3    PASS         PASS               8.4      15.3   35.6   2256114       0
    stops_seed4    PASS         PASS               9.0      16.0   35.6   2257352       0
    resets_seed5   PASS         PASS               2.1       4.2   15.6   1038588       0
    resets_seed6   PASS         PASS               1.9       5.3   15.6   1038600       0
    config         PASS         PASS               5.0       6.2    9.0    609551       0
    regs           PASS         PASS               0.7       1.1    1.2     82965       0
    lengths        PASS         PASS               1.5       2.4    3.6    249810       0
    monitor        PASS         PASS               0.6       1.3    1.7    119004       0
    TRACE-COMPARE PASS: 10 runs ran to their end and every port trace is equal

On a 1.2 copy that clears bit 0 of ``rx_data`` between residuals, which the
bench passes, the comparison fails on every run and names ``rx_data`` alone
(``make trace-compare-bad``).

The gating check read the workload activity of the whole sign-off run. Every
SRAM clock pin pulses exactly once for each access of its port, for example
2,048 pulses for 2,048 writes at each of the first six CE macros' write
ports and 10,018 at each history port::

    GATING PASS: 20 pins pulse only with an access

With the enable of ``u_ce_unit.g_macro[4].u_sram.u_rd_gate.u_cell`` tied
high (``make check-gating-bad``, a new tie cell beside the gate and the two
changed nets routed again), the workload's power rose by 2.9 mW and the check
failed on that pin alone::

    FAIL u_ce_unit.g_macro[4].u_sram.u_macro.clk1: extra pulses, 38470.6 pulses for 512.0 accesses
    GATING FAIL: 1 of 20 pins: u_ce_unit.g_macro[4].u_sram.u_macro.clk1

Hand-off views
--------------

``make handoff-lp`` in the clone of ``make signoff-1v2`` built the views of
the 1.2 layout below. The abstract, the constraints and the timing models are
committed in ``handoff/lp/``, and the rebuilt check of the 1.2 configuration
proves them equal to the built ones.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``kenora_ec.gds`` (merged, with the SRAMs)
     - 165,296,570
     - ``7a2987160a9588535ba22d2f8cc3aea45835568c8278758b267f1879edf64672``
   * - ``kenora_ec.v`` (no fill)
     - 19,271,783
     - ``c17df861c42868ab37d03e15742e0c3a0e716b0564d95ef9866423f42ac5beb0``
   * - ``kenora_ec_ss_100C_1v60.spef``
     - 142,237,621
     - ``db722fce58623407cd850e09e7d843b21e26c1b6430f910c8f674be084d4d8f3``
   * - ``kenora_ec_tt_025C_1v80.spef``
     - 138,733,780
     - ``5866809384f9d179ada22484de6ee22fba83c2e42b4dab1ad5fd631ea9505d48``
   * - ``kenora_ec_ff_n40C_1v95.spef``
     - 133,971,476
     - ``5f30aaa11700ddb8dbb770ad5e3a24cb8499e1a794851fe6e101dfc2dfd16948``
   * - ``kenora_ec.lef``
     - 103,218
     - ``38fa94dc5799ef7946dd31174ec5e59567eb55a7144d8a38b06675a0b3f4dd7e``
   * - ``kenora_ec_func.sdc``
     - 6,767
     - ``e59383a580cbed6688e14daae4714d7d3a04908e984b0748df95c2f0727fa584``
   * - ``kenora_ec_shift.sdc``
     - 7,181
     - ``5fdb5aa613cbe028da6d2dfed02c5357c3723dba6b205597a55a0fb312c3d48c``
   * - ``kenora_ec_ss_100C_1v60.lib``
     - 491,512
     - ``8f0e8b25bcf77e66093d2539981a547e7278920d2b4907000d92a7af476079d1``
   * - ``kenora_ec_tt_025C_1v80.lib``
     - 555,791
     - ``9c75f2582d53a9b9043730ed4c799cf99beea58ed0322bceecd9be0d9af37662``
   * - ``kenora_ec_ff_n40C_1v95.lib``
     - 570,416
     - ``9898f74e05e71ad405d5d46a41737246086da626030ff73445c115435e4f5e10``

Every view but the GDS has the same checksum in the working tree's build.
The GDS differs in the dates of its records, so its checksum names this
build.

Releases 1.0 and 1.1
--------------------

The RTL, patches, constraints and sign-off configurations of releases 1.0
and 1.1 are unchanged. Two of their make files were mended:

- ``eco.mk`` set the ECO's RTL stamp after the ECO layout's rules had been
  read, so the synthesis rule of the ECO layout had no prerequisite. CI made
  the patched sources before the ECO layout and passed, but ``make signoff``
  from a clean clone of the 1.1 release commit reached the ECO layout first
  and stopped there (a first clean-clone run of commit 9f1fa09 failed 11
  parts that way). Commit 1a7a5ee sets the stamp first.
- ``flow/floorplan.tcl`` takes a fixed outline where ``DIE_SIZE`` gives one,
  which only the 1.2 settings do.

In the clean clone of ``make signoff`` at 1a7a5ee, the final databases of
1.0 and of the ECO equal those of the working tree byte for byte (DEF
checksums ``60a83029...`` and ``e3617e46...``).

What stays open
---------------

- Global routing of the 1.2 layout ends 9 tracks over its adjusted capacity
  on 9 gcell edges (1.0: 4), with free real tracks on every such edge and no
  router violation.
- dsp_clk at the slow corner: insertion 3.532 ns against 4.0 ns and skew
  0.478 ns against 0.6 ns. The insertion depends on the tree builder's
  balancing, as in release 1.0.
- Hold slack at the fast corner is 0.031 ns, on the ``tx_data`` input to the
  CE writer's queue, and removal slack 0.056 ns, both met.
- SRAM gating alone was not laid out, no power figure was made for ADSL2+,
  and glitch power is left out of the workload's activity.
- The equivalence proof gives no answer on a gate swapped deep in the
  interpolator's datapath (signoff/pending, ``equiv-bad-datapath``).
- Every figure that involves an SRAM is an estimate.
