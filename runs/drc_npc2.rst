npc.2 markers beside and2_0
===========================

The layout that commit 408c76c builds failed DRC on 12 npc.2 markers and on
nothing else. Every marker sits where an ``and2_0`` cell abuts a cell whose
npc reaches their shared edge. Padding ``and2_0`` one site on each side, as
``conb_1`` already was, removed all 12 in the trial layout ``flow_drc``.

Markers before the fix
----------------------

The markers come from ``signoff run signoff/kenora_ec.toml --only drc --out
build/signoff_drc_before`` on ``build/flow``::

    OPEN  drc          3 of 4 items passed, 1669 s
            fail rule/npc.2: 12 of 'npc.2 : min. npc spacing, ...' at (1011.92, 774.04) in kenora_ec, ...

You can list them with the cells that draw each marker edge as follows::

    $PYTHON_EXE scripts/drc_markers.py --lyrdb build/signoff_drc_before/drc/main.lyrdb \
        --def build/flow/results/6_final.def --gds build/flow/results/6_final.gds \
        --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
        --lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

The reader finds the npc shape (95/20) of the merged GDS whose boundary holds
each marker edge, and the placed instance of that shape. The table gives the
two instances from west to east, the gap between their outlines and the npc
space that DRC measured.

.. list-table::
   :header-rows: 1

   * - Marker
     - Location (um)
     - West instance
     - East instance
     - Gap (um)
     - Space (um)
   * - 1
     - (1011.92, 774.04)
     - ``_085107_`` and2_0 FN
     - ``_113330_`` o21ai_0 N
     - 0.00
     - 0.160
   * - 2
     - (1567.60, 725.14)
     - ``_121655_`` and2_0 FN
     - ``_105780_`` o21ai_0 FN
     - 0.00
     - 0.160
   * - 3
     - (2457.24, 1813.08)
     - ``_145708_`` and2_0 FN
     - ``_145646_`` o21ai_0 N
     - 0.00
     - 0.160
   * - 4
     - (913.94, 844.82)
     - ``_114793_`` and2_0 FN
     - ``_098614_`` o21ai_0 FN
     - 0.00
     - 0.160
   * - 5
     - (2094.00, 406.40)
     - ``_096191_`` o21ai_1 FS
     - ``_112703_`` and2_0 FS
     - 0.00
     - 0.160
   * - 6
     - (2195.96, 433.71)
     - ``_139714_`` and2_0 S
     - ``rebuffer11363`` clkbuf_1 S
     - 0.00
     - 0.160
   * - 7
     - (2343.32, 1062.29)
     - ``rebuffer26579`` clkbuf_1 N
     - ``_133376_`` and2_0 N
     - 0.00
     - 0.160
   * - 8
     - (2305.90, 1554.35)
     - ``_094460_`` and2_0 S
     - ``rebuffer5989`` buf_1 S
     - 0.00
     - 0.160
   * - 9
     - (1513.78, 88.53)
     - ``_087298_`` and2_0 FN
     - ``rebuffer25916`` buf_1 N
     - 0.00
     - 0.160
   * - 10
     - (724.12, 504.43)
     - ``rebuffer20755`` buf_1 FS
     - ``_129776_`` and2_0 FS
     - 0.00
     - 0.160
   * - 11
     - (2934.88, 1122.26)
     - ``_138117_`` a21boi_1 FN
     - ``_091700_`` and2_0 N
     - 0.00
     - 0.160
   * - 12
     - (2950.06, 1929.58)
     - ``_133020_`` a21boi_1 S
     - ``_125090_`` and2_0 FS
     - 0.00
     - 0.160

The same reader on the markers of the earlier layout in ``build/snap1`` gave
the same picture, with and2_0 in all 12 and o21ai_0, o21ai_1 or buf_1 beside
it.

Cause
-----

In the kit's layout of ``sky130_fd_sc_hd__and2_0`` the npc shape reaches the
west edge only from y = 0.975 to 1.345 um. From 1.345 to 1.900 um it starts
0.16 um inside the cell. Mirrored (FN, S), the step lies on the east edge,
0.16 um inside at x = 2.14 um. A neighbour whose npc reaches the shared edge
above 1.345 um leaves a notch 0.16 um wide in the merged npc, and npc.2 asks
for 0.27 um. The neighbours in the markers are o21ai_0 (npc at the edge up to
1.705 um), a21boi_1 (1.685 um), o21ai_1 (1.645 um), and buf_1 and clkbuf_1
(1.410 um).

Cells from synthesis and buffers from repair (``rebuffer*``) both sit beside
the and2_0 cells, so no single step of the flow is the source. The router's
checker does not check npc, which is why routing ended with no violation.

``scripts/npc_abutments.py`` abuts every pair of masters that a layout places,
each as drawn and mirrored, and keeps the npc.2 markers across the shared
edge. It then lists the cells of the layout that abut in such a pair::

    $PYTHON_EXE scripts/npc_abutments.py --def build/flow/results/6_final.def \
        --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
        --gds $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

The layout places 230 masters with npc, which give 211,600 ordered pairs
with each cell as drawn or mirrored. 48 of them break npc.2, and each of
these has and2_0 (32 pairs) or conb_1 (16 pairs) on one side. Among the
placed cells the script found exactly the 12 pairs of the DRC markers, and it
exits with 1 on that layout. The 12 ``conb_1`` cells were padded already, and
none of them was in a marker.

Fix
---

``flow/place_detail.tcl`` and ``flow/route_global.tcl`` (commit 5e3ce86) pad
and2_0 one site on each side, next to conb_1::

    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

With one free site (0.46 um) on each side, the npc of an and2_0 is at least
0.46 um from that of a neighbour, because fill cells draw no npc. The padding
adds no cell, and each of the 243 and2_0 cells of the trial takes two more
sites. The same line in ``flow/cts.tcl`` is in commit d4bfe90.

A dont-use entry for and2_0 was not chosen, because synthesis places most of
them and the netlist would change. The cell LEF has no edge types for an
edge-spacing rule.

Legalization repairs padding faults of an earlier stage. The clock tree stage
of ``build/flow`` was legalized again with the new padding, and
``check_placement`` first reported 356 padding faults. After
``detailed_placement`` no and2_0 touched another logic cell. The padding at
global routing alone would therefore still clear the markers, should the
clock tree stage lose it.

Trial layout
------------

``build/flow_drc`` was copied from ``build/flow`` and built with ``make layout
FLOW_DIR=build/flow_drc NUM_CORES=4``. The flow files were those of commit
ea60be0 (the same as 408c76c) with the three padding lines. The stamps name
the flow folder, so every stage ran again, synthesis included. The
synthesized netlist and the global placement were identical to those of
``build/flow``. The flow took about 4 minutes on 4 threads.

DRC on the trial came from ``signoff run signoff/kenora_ec.toml -D
flow=build/flow_drc --only drc --out build/signoff_drc_after``::

    FAIL  drc          3 of 4 items passed, 1689 s
            fail pending/rule/npc.2: nothing fails under the pending row kenora_ec:drc:rule/npc.2: remove the row

The marker database holds no item, ``drc_violations`` is 0, and
``drc_markers.py`` lists no marker on the trial. The check fails only because
``signoff/pending`` still lists the npc.2 row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/flow`` (408c76c)
     - ``build/flow_drc``
   * - npc.2 markers (sign-off DRC)
     - 12
     - 0
   * - DRC markers of every rule
     - 12
     - 0
   * - Abutting pairs that break npc.2 (``npc_abutments.py``)
     - 12
     - 0
   * - and2_0 cells
     - 244
     - 243
   * - Placed cells, without fill and taps
     - 103,354
     - 104,250
   * - Cell area, without fill and taps (um2)
     - 1,027,877
     - 1,037,183
   * - Setup WNS, ss, flow's extraction (ns)
     - 0.091 (dsp_clk)
     - 0.126 (dsp_clk)
   * - Recovery WNS, ss, flow's extraction (ns)
     - 2.492
     - 0.441
   * - Hold WNS, ff, flow's extraction (ns)
     - 0.092
     - 0.098
   * - Sign-off setup / hold slack (ns)
     - 0.216 / 0.082
     - 0.201 / 0.083
   * - Global routing overflow, first route / after repair (tracks)
     - 57 / 44
     - 43 / 48
   * - Antenna diodes inserted at global routing
     - 61
     - 66
   * - Router DRC violations
     - 0
     - 0
   * - Wire length, sign-off (m)
     - 4.716
     - 4.851

The trial's sign-off run of ``slack``, ``electrical``, ``parasitics``,
``routing``, ``antenna``, ``placement``, ``macros``, ``grid`` and ``lvs``
(``--out build/signoff_drc_after_layout``) passed all nine. Its setup, hold
and wire length figures come from that run, and those of ``build/flow`` from
the run recorded in ``flow_46_east_edge``. Paths through the SRAMs rest on their
typical views, so the slack figures are estimates.

The trial has 896 more cells than ``build/flow``. The difference was 8 cells
the other way after detailed placement and 807 after the clock tree stage.
There the setup repair of ``build/flow`` removed 3,499 buffers and inserted
2,101, while that of the trial removed none, after a placement that the
padding had moved slightly. The padding itself adds no
cell. The recovery slack fell by 2 ns and is still positive. Neither change
was analysed further.

Open items
----------

- ``signoff/pending`` still lists npc.2, and the README and
  ``runs/runs.csv`` still give 12 markers. Those files are not changed here.
- The trial used the clock tree of commit ea60be0. The trunk and trees built
  from inverters in later commits were not checked with the padding by DRC.
  ``npc_abutments.py`` can screen a final DEF for such pairs in seconds.
- One antenna diode (``ANTENNA_47``) abuts the conb_1 ``_150127_`` in the
  trial, because antenna repair places its diodes after the last
  legalization. diode_2 draws no npc, so npc.2 cannot arise there.
- The pairing covers cells side by side in a row, for the masters that the
  layout places. Cells in the rows above and below were not paired, and DRC
  found no marker there.
- The whole sign-off was not run on the trial. The clock check, equivalence,
  the gate-level bench, the scan shift and the reset simulations were not
  run on it.
- Each reader was seen to fail on its own bad input.
  ``tests/cases/drc_markers_bad.lyrdb`` places a marker over the empty
  keep-out, where no npc shape holds its edges.
  ``tests/cases/npc_abutment_bad.def`` abuts an and2_0 with an o21ai_0 on its
  west side.
