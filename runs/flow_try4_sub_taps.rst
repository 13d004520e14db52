Sub-taps from the sink distribution
===================================

This is the second attempt on the dsp_clk insertion delay, tried on top of the
leaf buffers of ``flow_try4_gate_leaves`` (4.256 ns at the slow corner right
after the tree). It was not kept.

Idea
----

The latest branch of the tree left the tap at (1531, 904) um and went 380 um
west before it turned east to the lanes, and the tree builder needs about
0.3 ns a level wherever a level stands. The trunk on met4, with a
``clkbuf_16`` every 700 um, covers 700 um in 0.39 ns. So the trunk was carried
on from the tap to two or three sub-taps, one for each group of sinks, and
the tree builder was given the sub-tap nets in one call so that it balanced
them together.

The groups came from a k-means of the tap's loads, each weighted by the
registers behind it (626 for the interpolator gate, 1 for a register). With
two groups the split fell between the CE array and the western lanes on one
side and the eastern lanes on the other::

    sub-tap 0 at (1273, 897) with 5598 loads, 1 repeaters
    sub-tap 1 at (2326, 1389) with 3501 loads, 2 repeaters

Result
------

.. list-table::
   :header-rows: 1

   * - Variant, slow corner, after the tree
     - Insertion (ns)
     - Skew (ns)
   * - one tap (``flow_try4_gate_leaves``)
     - 4.256
     - 0.443
   * - two sub-taps at the middle of each group's extent
     - 4.896
     - 1.028
   * - two sub-taps at each group's weighted centroid
     - 4.864
     - 0.710
   * - three sub-taps
     - 5.075
     - 1.593
   * - two sub-taps, clusters of 13
     - 5.105
     - 1.157

Every variant was later and had more skew. Below each sub-tap the tree
builder still used as many levels as below the single tap, and it did not
balance the sub-trees against each other within the 0.45 ns that
``-max_skew`` allows. The latest branch of the two-tap run still wanders
from (1111, 937) to (1484, 869) and back to (1263, 1394) in clkbuf_4 cells.
Nothing of this attempt is in the flow.
