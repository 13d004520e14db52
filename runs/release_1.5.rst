Release 1.5
===========

Release 1.5 of Kenora-EC is commit a8eb178. It is the first metal-only change
of release 1.4: ``CLIP_COUNT`` restarts on each answered read and ``ID``
reads version 3, made in 46 spares of the 1.4 islands with every 1.4 cell in
its place and every layer up to li1 unchanged (``runs/eco2_1v5.rst``). Its
sources are those of release 1.2 with the patches of ``eco2/``, and its
sign-off configuration is ``signoff/kenora_ec_eco2.toml``
(``kenora_ec-eco2``). The commits after a8eb178 add the record of sign-off
figures that the configuration's record check reads, a fix of the spare
report's bad case, and documents; the layout and every view are those of
a8eb178.

Release 1.5 is not signed off. The first legs of ten ``CLIP_COUNT`` bits
break the 0.75 ns slew limit at the slow corner, 20 pins at 0.78 to 0.92 ns
with sign-off's parasitics, and stand in ``signoff/pending``. Every other
check of the configuration passes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clean clone of
     - Verdict
   * - ``make signoff-1v5``: the 1.4 layout from the RTL, the change on it
       with its start check and the start check's bad case, its hand-off
       views with the abstract check, its sign-off configuration in full,
       the slack of the new paths, the clock, abutment and floorplan checks,
       the reset checks on the RTL and the final netlist, scan shift, the
       proof of the final netlist with its bad cases, the gating check, the
       spare report of the edit, the mask check with its bad case, and the
       function proofs and mutants of the 1.5 RTL with their bad cases
     - a8eb178
     - ``signoff-1v5: 1 parts failed``, the configuration's whole run, whose
       last line is ``SIGNOFF FAIL kenora_ec-eco2 (not signed off): 30
       passed; failed: record; open: electrical; not applicable: levels,
       faults`` (see below). Every project check passed: start check, mask
       check and their bad cases, clocks, abutments, floorplan, reset on RTL
       and netlist, scan shift (16 chains, 13,685 flops), proofs with their
       bad cases, gating, the new paths' slack, the 10 hand-placed mutants
       (9 caught, 1 proved harmless) and the 1.4 bench on the 1.5 netlist;
       the spare report ended OPEN on its ten listed first legs. About 100
       minutes, with a CI dry run beside it
   * - ``signoff run signoff/kenora_ec_eco2.toml --release``, in the same
       clone brought to 37ca653 after ``make signoff-1v5``
     - 37ca653
     - ``SIGNOFF FAIL kenora_ec-eco2 (not signed off): 31 passed; failed:
       electrical; not applicable: levels, faults``. The release bars allow
       no open item, so the two listed slew items fail here; the record
       check now passes (16 of 16). 45 minutes
   * - ``signoff run signoff/kenora_ec_eco2.toml``, the whole configuration
       again in the same clone at 37ca653, with the recorded figures
     - 37ca653
     - ``SIGNOFF OPEN kenora_ec-eco2 (not signed off): 31 passed; open:
       electrical; not applicable: levels, faults``, 41 minutes
   * - ``make SPARE_HOLD=1 spare-report spare-report-bad``, the 1.4 spare
       report and its bad cases with the report of 37ca653, in the same clone
     - 37ca653
     - ``SPARE REPORT PASS`` on the 1.4 layout, and each bad case rejected
       (moved islands on leg 1, the far bit 30 edit, the islands beside
       ``u_dsp_regs`` removed)
   * - ``.ci/run`` with an empty HOME
     - 37ca653
     - ``20 passed, 0 failed`` in 59 minutes, the two sequences side by side
       (59 and 53 minutes) with two whole sign-off runs beside them. A first
       dry run of a8eb178 failed ``ci-spare-report`` alone, on the bad case
       that 37ca653 mends

The configuration's whole run in ``make signoff-1v5`` failed its record
check alone, because the figures of ``kenora_ec-eco2`` were recorded after
a8eb178 (commit 3894940)::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 20 pins over; worst spare_cluster_05_08/A 0.9037 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 20 pins over; worst spare_cluster_05_08/A 0.9037 ns (at most 0.75)
    PASS  slack        48 of 48 items passed
    PASS  frozen       9 of 9 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
            goals nets_rerouted pass 91 (at most 91)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for kenora_ec-eco2: run once with --record, and commit it
    SIGNOFF FAIL kenora_ec-eco2 (not signed off): 30 passed; failed: record; open: electrical; not applicable: levels, faults

Releases 1.0 to 1.4
-------------------

Between 02d3dcf and 37ca653 the files that releases 1.0 to 1.3 read change
only by new targets and a new export (``Makefile``, ``ci.mk``,
``tools/tools.mk``), and ``signoff/pending`` gains rows of ``kenora_ec-eco2``
and of the project's own ``spare-report-eco2`` alone, so the verdicts of
``runs/release_1.4.rst`` stand for them. Release 1.4 reads the spare report
too, which now checks both legs of each counter bit, so its two spare report
targets ran again above. In the clean clone ``make layout-spare`` rebuilt the
1.4 layout to the checksums of its release record (``make
eco2-start-check``), and the 1.5 change on it gave a DEF equal byte for byte
to that of the working tree.

Hand-off views
--------------

``make handoff-eco2`` in the clone of ``make signoff-1v5`` built the views
below. The abstract, the constraints, the timing models and the spare list
are committed in ``handoff/eco2/``, and the rebuilt check proves them equal
to the built ones (7 of 7). The abstract equals that of 1.4 byte for byte,
and the constraints differ from those of 1.4 only in the register that the
dsp_clk port budgets take as reference.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``kenora_ec.gds`` (merged, with the SRAMs)
     - 149,254,796
     - ``e2a26935c5c9b4a0a61ed11fc1a3dba4735295c998c201b052956bd5d59ef319``
   * - ``kenora_ec.v`` (no fill)
     - 18,155,638
     - ``0781f17357492ec2978404f3ded5356f8c6e8447e4e34d655846593d2764ab6c``
   * - ``kenora_ec_ss_100C_1v60.spef``
     - 149,876,762
     - ``0e0c88030149022a61df0fc3796880540f9a1e1fec12ab022691bacc3951cfc2``
   * - ``kenora_ec_tt_025C_1v80.spef``
     - 146,414,088
     - ``57a0d75f78e7edefa76feb965c0e8e43a1bba2aec4986166c6c20a5398313d48``
   * - ``kenora_ec_ff_n40C_1v95.spef``
     - 141,255,209
     - ``10142c69912f96df9c5291afda7fc4047ab84c083c86f6fb9806abc639aee01e``
   * - ``kenora_ec.lef``
     - 113,194
     - ``0eddfc473ee662919695c3e2c480622d8c9a956ea057037d884f07cd96aaff8e``
   * - ``kenora_ec_func.sdc``
     - 6,773
     - ``eda2b4dfb536b53b00306d6a99c1716edcf9cb6a8b20e3cf58cdb48052755d52``
   * - ``kenora_ec_shift.sdc``
     - 7,187
     - ``b47f1883353f49d2bfb5cc565c49509f4c4132ec1312e87857ea30c1de6238e6``
   * - ``kenora_ec_ss_100C_1v60.lib``
     - 503,850
     - ``e260ac67e979d99384da5b2e40d55b5ac72b6e2a2f4397f0fd916ee976bf7dfe``
   * - ``kenora_ec_tt_025C_1v80.lib``
     - 564,472
     - ``f5b8aae255d79541944557ddb173bdddfe4a4f08cfbbcc4d40dab54dd189673f``
   * - ``kenora_ec_ff_n40C_1v95.lib``
     - 578,238
     - ``880a46005f296ef56526831636f30a39b6d29b9a40373a74cda0eb7cb2b6a8c0``
   * - ``kenora_ec_spares.txt`` (spare list, 46 used)
     - 128,303
     - ``a922e5103e039e9c5edc056e6a89f1ab1484a113101f663424c2ba3e3bd9c778``

The final DEF and netlist of the change, for a later change to check its
start against:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``6_final.def``
     - ``bf7caafd4f35f1f105b1da7b413f78ac7026541b43832a6a8753225817f9fef1``
   * - ``6_final.v``
     - ``148f78a115a75172ed5b778c9f17ad663672bb96da1cc170772c0b6cb95ea4d5``

The GDS checksum changes with each build through its record dates only.

Figures
-------

From the whole run of the configuration in ``make signoff-1v5`` (SRAM
figures are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Worst setup, ss
     - +0.670 ns
     - +0.331 ns (``clip_count_q[30]``)
   * - Worst hold, ff
     - +0.088 ns
     - +0.088 ns
   * - Recovery (ss) / removal (ff)
     - +1.833 / +0.090 ns
     - +1.827 / +0.090 ns
   * - dsp_clk insertion / skew at ss (``make check-clocks-eco2``)
     - 3.345 / 0.433 ns
     - 3.345 / 0.433 ns
   * - IR drop
     - 0.92% (16.6 mV)
     - 0.92% (16.6 mV)
   * - Power: clock, sequential, combinational, macro, all
     - 31.94, 52.73, 46.95, 53.46, 185.08 mW
     - 31.95, 52.74, 46.95, 53.46, 185.10 mW
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Slew at ss
     - within 0.75 ns
     - 20 pins over, worst 0.904 ns (open)
   * - Cells added, removed, resized, moved / nets rerouted
     - 
     - 0, 0, 0, 0 / 91
