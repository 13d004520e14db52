Release 1.0
===========

Release 1.0 of Kenora-EC is commit 8079f86. Its RTL, constraints, flow and
sign-off configuration are those of commit 98327f9, on which ``make signoff``
ran. The commits between them change documents, records, CI and the tool
notes only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clean clone of
     - Verdict
   * - ``make signoff`` (layout from the RTL, hand-off views, whole sign-off
       command, clock, abutment, floorplan, reset, scan-shift and equivalence
       checks), 35 minutes on 8 threads
     - 98327f9
     - ``signoff: 0 parts failed``; ``SIGNOFF PASS kenora_ec: 30 passed; not
       applicable: lock, frozen, levels, faults``
   * - ``signoff run signoff/kenora_ec.toml --release``, after ``make layout``
       and ``make handoff``
     - 8079f86
     - ``SIGNOFF PASS kenora_ec: 31 passed; not applicable: frozen, levels,
       faults``

The clone of ``make signoff`` stood outside the project's working folder,
where the locked limits cannot be reached, so its lock check had nothing to
compare. The release clone stood beside the working folder, and its lock
check compared the copies and passed.

A first release run in the same clone was started after ``make layout``
alone. It failed the rebuilt check, because the hand-off views had not been
built yet (``there is no file build/flow/handoff/*.lef``), and passed every
other check. The run was repeated after ``make handoff``.

Sign-off report
---------------

Release run, excerpt::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  bench        14 of 14 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  crossings    15 of 15 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  placement    4 of 4 items passed, 232 s
    PASS  grid         7 of 7 items passed, 295 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 298 s
    PASS  slack        48 of 48 items passed, 299 s
    PASS  corners      12 of 12 items passed, 300 s
    PASS  macros       7 of 7 items passed, 364 s
    PASS  gatesim      18 of 18 items passed, 374 s
    PASS  constrained  19 of 19 items passed, 455 s
    PASS  clocks       22 of 22 items passed, 455 s
    PASS  sdc          22 of 22 items passed, 457 s
    PASS  exceptions   3 of 3 items passed, 457 s
    PASS  power        5 of 5 items passed, 523 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  routing      6 of 6 items passed, 540 s
    PASS  ir           2 of 2 items passed, 603 s
    PASS  rtl          7 of 7 items passed, 696 s
    PASS  lvs          10 of 10 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kenora_ec: 31 passed; not applicable: frozen, levels, faults

The notes of the run say what its checks left out: the SRAMs are black
boxes to DRC and LVS, density was not checked, the SRAM timing and power
rest on the typical views only, and 1,995 of 41,764 compare points of the
rtl check rest on 20,000 random cycles in place of a proof.

Project checks of ``make signoff``::

    CHECK-CLOCKS PASS
    abutting cells of these pairs in the layout: 0
    All floorplan checks passed
    RESET-X PASS: 8 control outputs known after reset in 8 seeds
    SCAN-SHIFT PASS: 16 chains, 13636 flops, every bit shifted through unchanged
    EQUIV PASS: 6_final equals the RTL in functional mode
    signoff: 0 parts failed

Hand-off views
--------------

``make handoff`` in the release clone built the views below. The abstract,
the constraints and the timing models are committed in ``handoff/``, and the
rebuilt check proves them equal to the built ones. The abstract check found
all 195 signal pins on their documented edges and 79 met5 shapes of each
supply at the west and east edges.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``kenora_ec.gds`` (merged, with the SRAMs)
     - 167,352,714
     - ``87e049372c26e58555488e6be83b52c89c3ee8ee9bf5711c0ef91052d842bb84``
   * - ``kenora_ec.v`` (no fill)
     - 19,509,208
     - ``39d52a8495823b410a1deb666ea9a0e6e2b190aa378625470d3523f1d3c88fe7``
   * - ``kenora_ec_ss_100C_1v60.spef``
     - 148,919,063
     - ``b656c127f288a77bd28cab748f25010d028fa23b96dcccede36156533780672d``
   * - ``kenora_ec_tt_025C_1v80.spef``
     - 145,220,994
     - ``a6e5d3d5144d55ada387eb913cea4cb6627e7c17966a8cd0a6ed8609af0a06f1``
   * - ``kenora_ec_ff_n40C_1v95.spef``
     - 140,144,023
     - ``1818b8ce8c07f350524283ec234dd0107ecd0a323ccc18984b4c5302148bfcc3``
   * - ``kenora_ec.lef``
     - 106,458
     - ``43a84779851a8ecd034b5aa47a544824196449a9f7499c2151b93c9e5a989530``
   * - ``kenora_ec_func.sdc``
     - 6,767
     - ``8dd8e8e8f8540c44a4803be415ca628024cc066f032cf54ba11a958ab39664c8``
   * - ``kenora_ec_shift.sdc``
     - 7,181
     - ``f7d6969c49d38892fbf3189bca9dd6abd53e678c3b8aa4b53af5e65f191c8ebb``
   * - ``kenora_ec_ss_100C_1v60.lib``
     - 481,949
     - ``718485cc5fea865d8e4594610d1cc43f2ae1fff3daa787688ca0e5a43366df1d``
   * - ``kenora_ec_tt_025C_1v80.lib``
     - 548,437
     - ``7f5e87236a24616d673e8c69d6e7a7665a4930dbdeb7df3db3ed96338e563bdd``
   * - ``kenora_ec_ff_n40C_1v95.lib``
     - 563,550
     - ``8538f16e67292e08a8d746fd3b1254d5f8e9b5538234309f9858c924d3b0843d``

Every view but the GDS has the same checksum in the clone of ``make
signoff``. The GDS differs only in the dates of its library and cell records
(430 records, read record by record), so its checksum names this build.

What stays open
---------------

- Global routing ends 4 tracks over its adjusted capacity (8 after repair),
  with free real tracks on every such edge and no router violation.
- The equivalence proof gives no answer on a gate swapped deep in the
  interpolator's datapath (signoff/pending, ``equiv-bad-datapath``).
- One interpolator mutant survives the bench. It changes no output, which
  ``make mutant-interp`` proves.
- The stop-and-restart record covers the RTL only.
- Every figure that involves an SRAM is an estimate.
