Whole sign-off run of commit 408c76c
====================================

The layout that commit 408c76c builds was judged by the whole sign-off
command in both modes at every corner, with coverage and mutants left out
because CI runs them on the same RTL. It took 33 minutes, most of it in DRC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of commit 4831230
     - This run
   * - setup slack, func, ss
     - +0.369 ns
     - +0.216 ns
   * - hold slack, ff
     - +0.084 ns
     - +0.082 ns
   * - dsp_clk insertion, ss (project's check)
     - 4.649 ns
     - 4.180 ns
   * - global-routing overflow
     - 1,216 tracks
     - 57 tracks
   * - DRC markers
     - 17 (11 npc.2, 6 ct.1_b)
     - 12 (npc.2)
   * - IR drop
     - 0.79%
     - 0.77%
   * - power
     - 254 mW
     - 250 mW

The setup slack fell by 0.15 ns with the new floorplan and clock tree, and
it is still positive. Its cause was not analysed.

Every check passed but two. DRC found 12 npc.2 markers::

    FAIL  drc  3 of 5 items passed, 1987 s
          fail rule/npc.2: 12 of 'npc.2 : min. npc spacing ...' at (1011.92, 774.04) ...

The tie cells are padded at every legalization and none of them touches a
logic cell, so the markers have another cause, which is not yet found. The
ct.1_b markers of the second 46-lane layout did not return. The record check
failed only because four figures of the timing checks were not yet in
``runs/signoff.csv``. They were recorded by a second run of those checks.
