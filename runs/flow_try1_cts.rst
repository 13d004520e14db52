Clock trunk and tree builder
============================

The first ``cts.tcl`` ran a trunk of four ``clkbuf_16`` repeaters from the
south pin (1537, 0) to the centroid of the dsp_clk sinks at (2098, 1116) um,
moved all 11,811 sinks to the tap and built the tree with one call that
listed the tap, the 131 nets behind clock gates and inverters, and the
cnv_clk and hclk ports::

    [INFO CTS-0957] A tree is built to end up to 2664 ps later than it could:
                    paths into a later tree would miss hold.
    dsp_clk rise -> rise  latency 4.786 .. 9.269 ns, skew 4.483 ns (slow, derated)

The gated trees were built apart and not balanced with the tap's tree, and
the builder then delayed trees to spare hold buffers. The removal check on
``u_tx_interp.half`` missed by 3.35 ns before repair.

Fixes, in the order tried
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - dsp_clk latency, slow, derated (ns)
     - Note
   * - one call, tap at the centroid
     - 4.79 to 9.27
     - gated trees unbalanced
   * - gated nets first, roots in a second call, ``-no_tree_balance``
     - 4.84 to 5.64
     - SRAM clock pins within 0.2 ns of their registers
   * - tap in the middle of the sinks' extent, two repeaters
     - 3.98 to 4.56
     - centroid is 560 um east of the middle
   * - ``-max_skew 0.45``, ``-sink_clustering_size 12``
     - 3.83 to 4.50
     - kept

The farthest sinks, not the mean, set the depth of the tree below the tap,
so the tap moved from the centroid to the middle of the sinks' extent. Other
options on the same placement:

.. list-table::
   :header-rows: 1

   * - Option, with ``-max_skew 0.45``
     - Latency (ns)
     - Skew (ns)
   * - none
     - 4.02 to 4.81
     - 0.79
   * - ``-max_slew 0.25``
     - 3.58 to 4.46
     - 0.88
   * - ``-distance_between_buffers 300``
     - 5.47 to 6.32
     - 0.85
   * - ``-sink_clustering_size 8``
     - 4.63 to 5.40
     - 0.77
   * - ``-latency_as_skew``
     - 4.02 to 4.81
     - 0.79
   * - ``-no_insertion_delay`` (at ``-max_skew 0.25``)
     - 3.74 to 5.77
     - 2.04

The larger slew would break sign-off's 150 ps clock slew at the typical
corner, and ``-no_insertion_delay`` ignores the trees behind the gates. The
builder's result moves by up to 1 ns between placements of nearly the same
netlist, so one run per option decides little.

What stays open
---------------

The trees behind clock gates are slow: 1.3 to 1.5 ns for the interpolator
gate (626 sinks) and 0.9 to 1.4 ns for the SRAM capture gates (32 sinks
each), so the tap's tree must reach those gates 1.5 to 1.8 ns before the
other registers (CTS-0927). That, more than distance, sets the insertion
delay. A tree built one gated net a call was tried and stopped after 91 of
149 nets in 30 minutes.
