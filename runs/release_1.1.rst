Release 1.1
===========

Release 1.1 of Kenora-EC is commit 0c3d9ee. It adds the ``RESIDUAL_PEAK``
and ``CLIP_COUNT`` words and version 2 in ``ID`` as an ECO on the routed
database of release 1.0 (``runs/eco1.rst``). Its RTL, model, testbench,
constraints, flow and both sign-off configurations equal those of commit
c8d64c1, on which ``make signoff`` ran. The commits between them change
documents, records, the make rule that starts the ECO synthesis and the one
that builds the ECO's hand-off views with ``make handoff``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clean clone of
     - Verdict
   * - ``make signoff``: the 1.0 layout from the RTL, the ECO on it, the
       hand-off views of both, both sign-off configurations in full, and the
       clock, abutment, floorplan, reset, scan-shift and equivalence checks
       on both layouts with the monitor word proofs, 69 minutes on 8 threads
     - c8d64c1
     - ``signoff: 0 parts failed``; ``SIGNOFF PASS kenora_ec: 31 passed; not
       applicable: frozen, levels, faults``; ``SIGNOFF PASS kenora_ec-eco1:
       32 passed; not applicable: levels, faults``
   * - ``signoff run signoff/kenora_ec_eco.toml --release``, in the same
       clone brought to the release commit, after ``make layout``, ``make
       handoff`` and ``make eco-layout``, which found nothing to do
     - 0c3d9ee
     - ``SIGNOFF PASS kenora_ec-eco1: 32 passed; not applicable: levels,
       faults``, 38 minutes

Both clones stood beside the working folder, so their lock checks compared
the copies of the locked files and passed. The release configuration of
1.0 passed on the 1.0 database, which the ECO leaves untouched: its hand-off
views have the checksums of release 1.0 but for the dates in the GDS.

Sign-off report
---------------

Release run of the ECO configuration::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  bench        15 of 15 items passed, 93 s
    PASS  crossings    15 of 15 items passed, 259 s
    PASS  placement    4 of 4 items passed, 279 s
    PASS  grid         7 of 7 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  macros       7 of 7 items passed, 389 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  electrical   19 of 19 items passed, 437 s
    PASS  antenna      1 of 1 items passed, 441 s
    PASS  slack        48 of 48 items passed, 448 s
    PASS  corners      12 of 12 items passed, 459 s
    PASS  frozen       7 of 7 items passed, 513 s
    PASS  gatesim      20 of 20 items passed, 711 s
    PASS  clocks       22 of 22 items passed, 713 s
    PASS  constrained  19 of 19 items passed, 713 s
    PASS  exceptions   3 of 3 items passed, 713 s
    PASS  sdc          22 of 22 items passed, 714 s
    PASS  routing      6 of 6 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 795 s
    PASS  power        5 of 5 items passed, 803 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  rtl          7 of 7 items passed, 1006 s
    PASS  lvs          10 of 10 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 2244 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_ec-eco1: 32 passed; not applicable: levels, faults

The lock check of the ECO configuration compares the copies of the locked
files. Its other item, that the configuration includes the locked limits,
is judged only for a configuration named after the limits file, so it was
judged in the release configuration's run.

ECO configuration in ``make signoff``, excerpt::

    PASS  frozen       7 of 7 items passed, 399 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_ec-eco1: 32 passed; not applicable: levels, faults

Frozen and goal items::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes (87 swept cells listed)
    pass clock_tree: 0 changes (49 new flops listed)
    pass cells_added: 579 (at most 1000)
    pass cells_moved: 0 (at most 0)
    figures: cells_added=579 cells_removed=87 cells_resized=0 cells_moved=0 nets_rerouted=1041

As for release 1.0, the notes of the run say what its checks left out: the
SRAMs are black boxes to DRC and LVS, density was not checked, the SRAM
timing and power rest on the typical views only, and 1,994 of 41,911 compare
points of the rtl check rest on 20,000 random cycles in place of a proof.

Project checks on the ECO layout in ``make signoff``::

    CHECK-CLOCKS PASS
    abutting cells of these pairs in the layout: 0
    All floorplan checks passed
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    SCAN-SHIFT PASS: 16 chains, 13685 flops, every bit shifted through unchanged
    EQUIV PASS: 6_final equals the RTL in functional mode
    PASS: the proof found the released netlist different from the patched RTL
    PASS: the proof found the swapped gate _084577_
    MONITOR-WORDS PASS: RESIDUAL_PEAK follows its rule and CLIP_COUNT holds at its limit

Tests of the new words
----------------------

The testbench patch adds the run ``+test=monitor`` and reads both words at the
end of every run, against the model. In the sign-off bench all ten runs
passed on the patched RTL, and in gatesim on the synthesized and final
netlists. The monitor run sweeps the read timing over 122 residual spikes, so
that answers fall in the cycle of a new peak, reads -32768 as 32768 without a
clip, clips at both full scales with a large learned echo and full-scale ADC
samples, reads both words after a dsp reset, and keeps reads pending across a
dsp_clk stop. Coverage of the patched RTL is 99.17% of lines and 98.42% of
branches. The mutants check caught 30 of 30 and 19 of 20 control mutants,
none of them drawn in the new logic, so the patch was also tried with 27
faults placed by hand. The bench caught 23 of them. Of the other four, three
change no output (by inspection only), and the fourth, a count that wraps at
0xFFFFFFFF, cannot be reached by simulation. An answer that takes the residual
of its own edge also passes the bench, because at the ports it looks like an
answer one edge later. ``make monitor-words`` proves the count's limit and the
peak's answer edge on the patched ``dsp_regs``, and ``make monitor-words-bad``
shows each proof failing on the fault that it covers.

Hand-off views
--------------

``make handoff`` in the clone of ``make signoff`` built the views of the ECO
layout below. The abstract, the constraints and the timing models are
committed in ``handoff/eco1/``, and the rebuilt check of the ECO
configuration proves them equal to the built ones. The abstract check found
all 195 signal pins on their documented edges and 79 met5 shapes of each
supply at the west and east edges, as for release 1.0, whose abstract equals
this one.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``kenora_ec.gds`` (merged, with the SRAMs)
     - 168,215,660
     - ``876d0a4fd31340c9da4cc7dd40f64106641649ba28dd2717b5b30172e25b1359``
   * - ``kenora_ec.v`` (no fill)
     - 19,580,611
     - ``f981c3b5e78520a41c04ce80d3ba0016718ab8820673f0dea6129ee7bf741788``
   * - ``kenora_ec_ss_100C_1v60.spef``
     - 150,745,810
     - ``872bf1c2b06876cb47afb2955bed6c9c421785ad576b0e1d808b4f0e0104e2c5``
   * - ``kenora_ec_tt_025C_1v80.spef``
     - 146,983,082
     - ``07619760e3e0387a32b1f699c88a5ebe87acee9a883d790ba21f0199296b8cc6``
   * - ``kenora_ec_ff_n40C_1v95.spef``
     - 141,802,243
     - ``59a3877869994057bf9eacd343181166d8ff8ea1b591d88fd86307cf5de7fcd5``
   * - ``kenora_ec.lef``
     - 106,458
     - ``43a84779851a8ecd034b5aa47a544824196449a9f7499c2151b93c9e5a989530``
   * - ``kenora_ec_func.sdc``
     - 6,763
     - ``e603e8f42755f6cc1b11bb58d0e87137334b2bf577731dbdc1d4dc267f1c3ab3``
   * - ``kenora_ec_shift.sdc``
     - 7,177
     - ``2a070962f0d124870776f2931374e7158d0f90eec2caec99c4022c25be7f7f11``
   * - ``kenora_ec_ss_100C_1v60.lib``
     - 481,972
     - ``4514291dc53a19ca8ab0927f5f631c25ee9a09f39f4bf9405d060e7e8e21f534``
   * - ``kenora_ec_tt_025C_1v80.lib``
     - 548,273
     - ``81bfc163b5aca2d3e18477eda72cdf06d33588cbb990ec3b6de2762aa2e7fcce``
   * - ``kenora_ec_ff_n40C_1v95.lib``
     - 563,541
     - ``b5d39daddd43bc6a5d04d187a0f8fe222fc7b382b4e4f12021cfd23d7ee5fb9e``

Every view but the GDS has the same checksum in the working tree's build.
The GDS differs in the dates of its records, so its checksum names this
build. The timing models differ from the block's own timing as those of
release 1.0 do: setup by the clock uncertainty and hold by 0.05 ns
(``make handoff-compare``).

What stays open
---------------

- Global routing of the 1.0 layout ends 4 tracks over its adjusted capacity
  (8 after repair), with free real tracks on every such edge and no router
  violation. The ECO's incremental route left 2 edges 2 tracks over.
- The dsp_clk insertion delay depends on the tree builder's balancing.
- To keep the chains balanced, some new flops are stitched into chains up to
  1.5 mm away, and their long scan wires took buffers.
- The equivalence proof gives no answer on a gate swapped deep in the
  interpolator's datapath (signoff/pending, ``equiv-bad-datapath``).
- One interpolator mutant survives the bench. It changes no output, which
  ``make mutant-interp`` proves.
- The stop-and-restart record covers the 1.0 RTL only.
- Every figure that involves an SRAM is an estimate.
