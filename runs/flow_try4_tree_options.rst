Tree builder options
====================

This is the third attempt on the dsp_clk insertion delay: the tree builder's
own options for sink clustering, buffer distance, buffer choice, slew and
skew. Each was given to the call that builds the tree from the tap, on the
placement of the reference run. Most were tried on top of the leaf buffers of
``flow_try4_gate_leaves``, and a few first on the unchanged tree. None was
kept.

.. list-table::
   :header-rows: 1

   * - Option, slow corner, after the tree
     - Insertion (ns)
     - Skew (ns)
   * - unchanged tree
     - 4.788
     - 0.364
   * - ``-clone_clock_gates``
     - 4.788
     - 0.364
   * - ``-apply_ndr full``
     - 4.788
     - 0.364
   * - every clock gate under ``set_cts_config -leaf_gates``
     - 8.614
     - 3.854
   * - ``-buf_list`` clkbuf_8 and clkbuf_16 only
     - 4.734
     - 0.438
   * - ``-sink_clustering_size`` 24 / 32 / 48
     - 5.116 / 5.582 / 5.150
     - 0.402 / 0.615 / 0.448
   * - gated trees at clusters of 32 within 100 um
     - 4.677
     - 0.751

.. list-table::
   :header-rows: 1

   * - Option, with the leaf buffers (4.256 ns, skew 0.443 ns)
     - Insertion (ns)
     - Skew (ns)
   * - ``-distance_between_buffers`` 600 / 750 / 900 / 1200
     - 4.583 / 4.542 / 4.618 / 4.254
     - 0.519 / 0.429 / 0.727 / 0.546
   * - ``-sink_clustering_size`` 10 / 11 / 13 / 14 / 16
     - 4.714 / 4.803 / 4.327 / 4.194 / 4.313
     - 0.629 / 0.530 / 0.481 / 0.439 / 0.471
   * - ``-sink_clustering_max_diameter`` 80 / 120 / 200
     - 4.947 / 4.411 / 4.414
     - 0.716 / 0.628 / 0.555
   * - clkbuf_8 and clkbuf_16 only, clusters of 11 / 12 / 13 / 14
     - 4.184 / 4.160 / 5.307 / 4.589
     - 0.522 / 0.539 / 0.584 / 0.464
   * - ``-max_slew`` 0.18
     - 5.461
     - 0.591
   * - ``-max_skew`` 0.2 / 0.3 / 0.35
     - 5.719 / 6.117 / 4.256
     - 0.673 / 0.655 / 0.443
   * - leaf groups of 16, or every gate with leaf buffers
     - 4.613 / 5.368
     - 0.440 / 1.839

Cloning and the non-default rule changed nothing that the placement estimate
shows: the gates behind the tap had their trees already, and the estimate
does not read the wider wires. A tighter skew bound made the tree later, not
earlier.

The spread is the main finding. Neighbouring values of one option move the
result by 0.5 to 1.1 ns in either direction, and the smaller buffer list is
better at clusters of 11 and 12 and worse at 13 and 14. The best figure,
4.160 ns, is 0.1 ns below the kept setting, which is less than that spread,
so no option was changed. The figures of the first table come from the same
placement as the second, and the two tables differ only in the leaf buffers.
