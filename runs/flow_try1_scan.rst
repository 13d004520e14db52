Scan chains after the shift check
=================================

The scan-shift check had found three faults in the stitched netlist of the
placed design. The dsp reset release tree had been swapped to scan flops and
stitched, so shifted data reset the whole dsp domain and all 14 dsp_clk
chains lost every bit. Several chains ended on flops without reset, which
left ``scan_out`` unknown after reset in functional mode. Chain 14 ended on
``u_cnv_link.u_dsp_reset_to_cnv.sync_meta``, the first stage of a
synchronizer.

Fix
---

``scan_replace.tcl`` leaves the flops that ``SCAN_EXCLUDE`` names as plain
flops: ``u_dsp_reset_tree.*`` and the two flops of each reset synchronizer
(58 flops). In shift mode ``test_mode`` holds their clear released, and the
tree settles on the second clock edge.

``scan_stitch.tcl`` now moves to the end of each chain the last flop that
has an asynchronous reset and is no ``sync_meta``. A chain without such a
flop takes the nearest one from a chain that has several, in exchange for
its own flop nearest to it, so chain lengths stay balanced. Chains 12 and 13
(lane products) took tap flops from chains 10 and 12.

The first check after that still failed::

    scan_shift: chain 3 FAIL 1 of 855 bits wrong (1 unknown), first at bit 0
    scan_shift: chain 4 FAIL 1 of 855 bits wrong (1 unknown), first at bit 0
    scan_shift: chain 7 FAIL 1 of 855 bits wrong (1 unknown), first at bit 0

Each of these chains began on a flop cleared by a release tree leaf. The
first bit reaches the head on the second shift edge, the edge on which the
leaves settle, so a head that the tree clears can lose it on silicon as
well. Each chain now also begins on a flop without reset (after the
falling-edge ADC flops on the cnv_clk chain).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check on the placed netlist
     - Before
     - After
   * - ``make scan-shift``
     - 14 dsp_clk chains lose every bit
     - PASS, 16 chains, 12,277 flops
   * - ``make reset-x RESET_X_NETLIST=...``
     - ``scan_out`` unknown
     - PASS, 8 seeds
   * - Chain 14 tail
     - ``u_dsp_reset_to_cnv.sync_meta``
     - ``u_cnv_stop_req_to_cnv.sync_out``

The same checks pass on the placed and on the final netlist of the reference
run ``flow_46`` (13,636 flops). The checks were run with
``CHECKS_DIR=build/flow/checks`` so that the shared folder was not touched.
