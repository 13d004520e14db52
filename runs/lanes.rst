Setting LANES from the first synthesis
======================================

The plan gives LANES from 20 to 48 and asks for the value whose synthesized
cell count comes nearest 85,000. The whole top was synthesized at the slow
corner with the flow's synthesis script and the register-keeping policy, at
20 and at 48 lanes, and the count at 40 lanes came from the first run of the
flow.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Source
   * - 20
     - 44,870
     - trial synthesis
   * - 40
     - 75,983
     - first flow run (76,575 before the CE counter change)
   * - 48
     - 88,074
     - trial synthesis

The slope is 1,543 cells a lane and the rest of the block is 14,010 cells.
So 46 lanes give about 84,990 cells, and 47 about 86,530. LANES was set to 46.
The testbench reads LANES from the ``ID`` register and passed all eight runs
at 46 lanes.

The lane is below the plan's budget of 1,750 cells, and the rest of the
block is near its budget of 15,000. Nothing was added to reach the count.
