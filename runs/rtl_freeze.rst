RTL freeze
==========

The RTL is frozen at commit 408c76c. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded here.

At freeze the whole sign-off command passed every check that reads the RTL
(design, bench, coverage, mutants, gatesim, equiv, rtl, structure and
crossings), and the bench covers every review finding.

The outline follows the 55% utilization rule of the specification, counted
over the core less the keep-out, with each flop counted as the scan flop that
replaces it and the taps as a fixed share of each row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LANES
     - 46
   * - synthesized cells
     - 86,012 (85,307 logic cells, buffers and ties aside)
   * - synthesized cell area with scan flops
     - 904,450 um2
   * - macro area, ten SRAMs
     - 2,845,385 um2
   * - core
     - 3,036.92 x 2,339.20 um (7,103,963 um2)
   * - die
     - 3,077.40 x 2,382.72 um (7,332,583 um2), 1.29:1
   * - keep-out
     - 400 x 400 um at the south-east corner of the die
   * - utilization at the floorplan
     - 53.7% of the core less the keep-out (55% with the taps)
   * - utilization of the final layout
     - 55.5% (cells, taps and macros over the core, sign-off's figure)

The die and core outline above are the figures that join the limits.
