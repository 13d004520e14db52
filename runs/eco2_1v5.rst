Release 1.5: metal-only change on the 1.4 spares
=================================================

Release 1.5 makes ``CLIP_COUNT`` restart on each answered read and sets the
``ID`` version to 3, in contacts, vias and metal alone on the released 1.4
layout. ``make eco2-layout`` runs the change on the 1.4 layout that ``make
layout-spare`` rebuilds, in 80 s on 8 threads. The edit is the pin list
``eco2/edit.tsv``, and the specification's section "Release 1.5 metal-only
change" derives it. Figures below come from the working tree's layout, which
the clean clone of the release commit a8eb178 rebuilt byte for byte, and from
runs of the flow's timer and sign-off on it; those of the whole sign-off run
come from ``make signoff-1v5`` in that clone (``runs/release_1.5.rst``).

.. image:: eco2_patch.png

The picture shows the clear beside the configuration registers, x 1,760 to
2,180 um and y 425 to 700 um: the spares that the edit uses in red, the other
spares of the islands in yellow, and the new wires by layer (met1 blue, met2
green, met3 violet). Cluster 05 stands at the right, cluster 03 at the bottom
middle, cluster 02 at the bottom left and load strip 34 at the top. The long
violet wires at the left are ``net8582``'s own loads in the read word mux,
which the router drew again with the net. The ``ID`` edit, 2,000 um to the
north-east in region island 02, is not in the picture.

Start check
-----------

The stage first sets the rebuilt 1.4 DEF and netlist against the checksums
that ``runs/release_1.4.rst`` now records, and stops on a mismatch (review
R37). A copy of the DEF with one cell moved by a site fails it
(``make eco2-start-check-bad``)::

    PASS  6_final.def: SHA-256 fad94833f5faee54... as recorded
    PASS  6_final.v: SHA-256 106d5eee321b480b... as recorded
    START CHECK PASS: 2 files equal those of runs/release_1.4.rst

    FAIL  6_final.def: SHA-256 243b40fb80c77946... where the record gives fad94833f5faee54...
    START CHECK FAIL: 1 of 2 files differ from runs/release_1.4.rst

The edit
--------

The edit clears dont_touch on the 46 spares that it takes and on their six
tie nets (review R38; the stage log lists each), then moves 164 pins between
nets, creates 46 nets and removes bit 14's old ``D`` net, which it leaves with
no pin. No diode is taken and no cell is added, moved or resized.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Plan's count
   * - ``and2_1``, ``and2_2``
     - 16, 13
     - 41 ``and2`` for the clear, 1 for the version
   * - ``nand2_1``, ``nand2_2``
     - 2, 1
     - 2 for the version
   * - ``nor2_1``
     - 3
     - 4 for the clear, 2 for the version
   * - ``inv_1``, ``inv_2``
     - 3, 4
     - 2 for the clear, 1 for the version
   * - ``buf_2``, ``buf_4``
     - 2, 1
     - 4 for the clear
   * - ``mux2_1``, ``or2_2``
     - 1, 1
     - 1 ``mux2``
   * - all
     - 44 for the clear, 2 for the version
     - 52 and 6

The decode of 0x805 and the ``ID`` answer already exist in the 1.4 netlist,
as ``net8582`` (the read mux's select of ``CLIP_COUNT``) and ``net9233``,
each proved equal to the function over all of its inputs before the edit used
it. That saves the 14 decode gates of the plan and 4 of the version.

Both legs of each bit
---------------------

``make spare-report-eco2`` reads the edit list, checks that every listed pin
is on its net after in the DEF and the netlist, that every other spare is
still tied and open, and that every 1.4 spare stands where the 1.4 list puts
it. It loads each net of the edit with sign-off's slow-corner parasitics. Leg
1 is the old ``D`` driver's net, which now runs to the spare, and leg 2 the
spare's net to the flop. Excerpt of the clear case (lengths are routed)::

    flop  old driver     limit fF  spare                kind    leg 1 um  fF    ns     leg 2 um  fF    ns     result
    [0]   a21oi_1        21.3      spare_cluster_03_28  mux2_1  91        22.6  0.790  96        22.9  0.341  FAIL
    [12]  xnor2_2        35.7      spare_cluster_02_14  and2_2  153       37.2  0.778  191       35.4  0.310  FAIL
    [14]  a21oi_1 (cut)  -         spare_cluster_05_24  buf_2   -         -     -      168       38.7  0.309  pass
    [15]  xor2_1         21.5      spare_cluster_05_11  and2_1  105       25.9  0.881  140       31.1  0.493  FAIL
    [17]  a21oi_1        21.3      spare_cluster_05_14  and2_2  90        25.1  0.867  132       28.3  0.257  FAIL
    [21]  xnor2_1        19.6      spare_cluster_05_05  and2_1  88        23.9  0.892  122       29.0  0.462  FAIL
    [22]  xnor2_1        19.6      spare_cluster_05_09  and2_1  89        24.4  0.910  127       30.6  0.486  FAIL
    [24]  xor2_1         21.5      spare_cluster_05_04  and2_1  99        24.8  0.848  124       29.8  0.474  FAIL
    [25]  nor2_1         25.0      spare_cluster_05_13  and2_2  110       26.0  0.778  138       31.6  0.282  FAIL
    [26]  xor2_1         21.5      spare_cluster_05_12  and2_2  98        25.2  0.859  151       34.2  0.301  FAIL
    [28]  xor2_1         21.5      spare_cluster_05_08  and2_1  108       27.2  0.918  156       37.7  0.591  FAIL
    [30]  xnor2_1        19.6      spare_cluster_05_15  and2_2  97        13.9  0.565  182       37.5  0.326  pass
    [31]  xnor2_2        35.7      spare_cluster_05_07  and2_1  132       33.7  0.714  170       39.2  0.614  pass

The other 19 bits pass both legs, the worst first leg at 0.637 ns (bit 29,
an ``o21a_1`` at 217 um), and every second leg is within 0.62 ns. Bit 30's
first leg runs to a ``buf_2`` of load strip 34, which then drives the wire to
cluster 05. The first legs of bits 0, 12, 15, 17, 21, 22, 24, 25, 26 and 28
break the limit, by 0.03 to 0.17 ns. By the report's model of span and mean
capacitance, which the 1.4 plan used, only bits 14 and 30 failed. With
sign-off's parasitics the wires carry 10 to 15 fF of coupling besides 10 to
12 fF to ground, since they cross the crowded east edge of the ``dsp_regs``
region. Sign-off's electrical check finds the same 20 pins over the limit,
worst 0.904 ns at ``spare_cluster_05_08/A``, so they stand in signoff/pending.

Layouts tried
-------------

Each layout below ran the whole stage and was judged on sign-off's
parasitics, read into the flow's timer (``make eco2-paths``) or by sign-off
itself.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change and cause
     - Result
   * - 1
     - every bit cleared at its ``D``, bit 14 cut at its ``a21oi``'s
       inputs with a ``nor2`` into the flop, bit 30 cut at its ``xnor2``'s
       inputs with a ``mux2`` on the carry, three inverters on ``net8582``
     - bit 14's ``nor2_1`` drives its flop at 0.84 ns by the report; bit
       30 misses setup by 0.155 ns
   * - 2 and 3
     - a ``buf_2`` after bit 14's ``nor2``; a ``buf_4`` after bit 30's
       ``mux2``
     - bit 30 misses setup by 0.044 ns at sign-off, since the ``mux2`` takes
       0.8 ns from its select at the slow corner
   * - 4
     - bit 30's carry on the ``mux2``'s data inputs
     - misses by 0.173 ns; the ``mux2`` takes 0.74 ns from a data input
   * - 5
     - bit 30 cleared at its ``D`` with its own ``xnor2`` driving a strip
       buffer
     - setup met; nine first legs at 0.76 to 0.96 ns and ``net8582``'s
       ``buf_4`` at 0.764 ns with sign-off's parasitics
   * - 6
     - the changed nets at twice the layers' own spacing
     - no gain: first legs at 0.77 to 1.07 ns, ``net8582`` at 0.822 ns
   * - 7
     - the weak bits cleared at their flops instead, with an ``and2`` on
       ``Q`` and the first carry's enable held off by an ``or2_2``
     - misses setup by 4.8 ns: the answer's decode arrives 7.2 ns into the
       cycle and then runs the whole carry chain
   * - 8
     - one branch of ``net8582`` to cluster 05, carried west by a
       ``buf_4``; the changed nets of 1.4 drivers at three times the spacing
     - detours raise the first legs to up to 2.31 ns
   * - 9 (released)
     - layout 5 with the single branch of layout 8 and no spacing rule
     - setup +0.331 ns; ``net8582`` within its limit; the ten first legs
       above at 0.78 to 0.92 ns

Routing and masks
-----------------

The routing session holds 106,775 nets as special nets with 1,524,914 special
shapes and routes the 90 changed nets on met1 to met3. Sign-off's [frozen]
check counts 91 nets rerouted (the 90 and bit 14's removed ``D`` net), 0
cells added, removed, resized or moved, and passes its nine items, base
layers, met5 and via4 included. The check of the spliced layout finds 0
routing violations and 0 wiring faults, and OpenROAD's antenna check 0 nets
over a rule. The routing session itself reports some 7,000 violations between
held shapes, which vanish once they are ordinary wires again.

``make mask-check`` sets each GDS layer against 1.4::

    MASK CHECK PASS: 59 layers compared, changed: mcon 67/44 (1190 shapes, 5.996 um2),
    met1 68/20 (4583 shapes, 351.747 um2), via 68/44 (529 shapes, 11.902 um2),
    met2 69/20 (3506 shapes, 649.462 um2), via2 69/44 (408 shapes, 16.320 um2),
    met3 70/20 (1487 shapes, 1241.229 um2), via3 70/44 (3 shapes, 0.120 um2),
    met4 71/20 (5 shapes, 11.757 um2)

The met4 and via3 changes are wires of changed nets that 1.4 had routed on
met4 and that now route lower. A copy of the 1.4 GDS with one cell moved by a
site fails on nwell, diff, poly, licon1, li1, the implants and npc (``make
mask-check-bad``).

New paths
---------

``make eco2-paths`` times every net of the edit at each corner in both modes,
with sign-off's parasitics read into the flow's timer before the constraints,
so that the port budgets' reference pins are picked on the extracted tree.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Worst setup (ns)
     - Worst hold (ns)
   * - ss, func
     - +0.330 (bit 30's ``D``)
     - +1.250
   * - ss, shift
     - +14.004
     - +1.250
   * - tt, func
     - +3.355
     - +0.590
   * - tt, shift
     - +16.722
     - +0.590
   * - ff, func
     - +4.429
     - +0.336
   * - ff, shift
     - +17.796
     - +0.336

The ``ID`` path into ``rdata_q[8]`` has +0.637 ns of setup slack at ss in
func, against +1.237 ns in 1.4 (review R36), and bit 30's ``D`` is the worst
setup endpoint of the design. No hold fix was needed.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (``make signoff-1v4`` of 02d3dcf)
     - 1.5
   * - Worst setup, ss
     - +0.670 ns (lane product)
     - +0.331 ns (``clip_count_q[30]``)
   * - Worst hold, ff
     - +0.088 ns
     - +0.088 ns
   * - ``ID`` path setup, ss
     - +1.237 ns
     - +0.637 ns
   * - dsp_clk insertion / skew, ss
     - 3.345 / 0.433 ns
     - 3.345 / 0.433 ns (the tree is not touched)
   * - Slew over 0.75 ns, ss
     - none
     - 20 pins, worst 0.904 ns
   * - Recovery (ss) / removal (ff)
     - +1.833 / +0.090 ns
     - +1.827 / +0.090 ns
   * - IR drop
     - 0.92% (16.6 mV)
     - 0.92% (16.6 mV)
   * - Power: clock, sequential, combinational, macro
     - 31.94, 52.73, 46.95, 53.46 mW
     - 31.95, 52.74, 46.95, 53.46 mW
   * - Power in all
     - 185.08 mW
     - 185.10 mW
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Nets rerouted, cells moved
     - 
     - 91, 0

Failed or unchecked
-------------------

- The first legs of ten counter bits break the 0.75 ns slew limit at the
  slow corner with sign-off's parasitics (0.78 to 0.92 ns). Three other
  edits (wider spacing, clearing at the flop, rebuilding bit 30's XOR) missed
  by more, and no island lies within 80 um of the drivers. They stand in
  signoff/pending, so release 1.5 is not signed off on its electrical check.
- The report's reach model, span times mean capacitance, passed eight of
  those legs. It leaves out coupling, which sign-off's parasitics give at 10
  to 15 fF on these wires.
- After the edit, the spare report finds a ``mux2`` within reach of 178 of
  195 ``dsp_regs`` flops for a later control-bit change, since the change
  took the ``mux2`` of clusters 03 and 05.
- The floorplan check traces scan chains only on a placed layout, so ``make
  check-floorplan-eco2`` reads the 1.4 placement, which the [frozen] check
  and the mask check show unchanged. ``make scan-shift-eco2`` shifts every
  chain of the 1.5 netlist.
- The 1.4 plan's spare report counts bit 30 with bit 14 as carried without a
  direct ``and2`` (``SPARE_CUT_BITS``). Bit 30 is carried by a strip buffer on
  its first leg, which the report's model puts 0.1 fF over the limit and
  sign-off's parasitics 5.7 fF under it.
