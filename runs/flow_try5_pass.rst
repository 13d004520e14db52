Overflow in the pass beside the history SRAM
============================================

Global routing of the reference run overflowed the adjusted capacity by 1,216
tracks, all with free tracks, and almost all of it in one place::

    [INFO GRT-9011] Tightest area (2318.4, 869.4) (2346.0, 897.0) um: 120% of
                    what detailed routing can fill

The bottom-right SRAM of the CE array ends at (2210, 957) um and the history
SRAM begins at (2354, 877) um, so the two meet only at their corners across a
pass of 144 by 80 um. Every wire between the lanes south of the array and
those east of it crosses that pass.

Region adjustments
------------------

``route_global.tcl`` was given a second list of adjustments for every pass
between two SRAMs that meet only at their corners, one channel round it, to
hold back less for the detailed router there than on the rest of the layer.
Run on the tree of ``flow_try4_gate_leaves``:

.. list-table::
   :header-rows: 1

   * - Adjustment in the passes
     - Overflow, first route (tracks)
     - Tightest area
   * - none, layer adjustments alone
     - 686
     - 113 %
   * - met1 0.2, met2 0.1, met3 and met4 0.05
     - 4,554
     - 114 %
   * - 0 on every layer
     - 2,635
     - 111 %

The overflow rose in both cases. ``set_global_routing_region_adjustment``
cuts the capacity of the region further and, even at 0, the router drew more
wires into the passes while the count still compared them with the layer
adjustments. The change was taken out.

A wider pass
------------

The pass holds few cells: in the placed design 926 cells cover 7 % of its
52,800 um2, and 593 of them are taps, so fewer cells would free little. The
history SRAM cannot move down, because its bottom stands one 60 um channel
above the keep-out and 17 of its ``dout0`` pins and ``addr1[8:7]`` lie on the
part of its bottom edge that faces the keep-out. Placed higher in the east
strip, beside the array, it had left a long channel that global routing
overflowed.

It can move east. ``MACRO_HISTORY_EDGE_SPACE`` (0) now places it flush with
the core's east edge, where the array keeps its 20 um ``MACRO_EDGE_SPACE``. The
six pins on its right edge then reach their wires through the 20 um core
margin. On the same netlist and flow (``build/flow_try6``):

.. list-table::
   :header-rows: 1

   * - History SRAM
     - Pass (um)
     - Overflow, first route / after repair (tracks)
     - Tightest area
     - Router DRC
   * - 20 um from the east edge
     - 144 x 80
     - 686 / 661
     - 113 %
     - 0
   * - flush with the east edge
     - 164 x 80
     - 57 / 44
     - 105 %
     - 0

The tightest area moved from the pass to (2221.8, 1062.6) um, at the bottom
right corner of the array. The remaining 44 tracks all have free tracks.
