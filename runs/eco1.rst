ECO 1: residual peak and clip count
===================================

Release 1.1 adds ``RESIDUAL_PEAK`` (index 0x804) and ``CLIP_COUNT`` (index
0x805) to the dsp read space and sets the version in ``ID`` to 2. The change
is made as an ECO on the routed database of release 1.0. The released RTL,
constraints and flow are untouched, so ``make layout`` still rebuilds the 1.0
database, and ``make eco-layout`` applies the change on top of it. The RTL,
model and testbench changes are the patches in ``eco/``, which ``make
eco-src`` applies to a copy in ``build/eco/src``.

The figures below come from ``make eco-layout`` at commit c8d64c1, whose
release layout equals that of commit 8079f86, and from the whole sign-off run
of the ECO configuration on that layout (``SIGNOFF PASS kenora_ec-eco1: 31
passed``), which wrote the ECO's rows of ``runs/signoff.csv``. A clean clone
of the same commit gave the same patch and the same final netlist, byte for
byte. SRAM-based timing, power and IR figures are estimates, as in
release 1.0.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it did
   * - Synthesis of the patched RTL
     - ``tools/synth.tcl``, unchanged
     - 87,177 cells against 86,012 for release 1.0. Synthesis restructures
       the whole design after any change: a structural comparison of the two
       netlists found 11,893 register inputs with another cone. The registers
       whose function the change alters are therefore named from the RTL
       change (``u_dsp_regs.rd_word_q[31:0]``, ``u_ahb_regs.rdata_q[8]`` and
       ``[9]``), and the equivalence proof of the ECO netlist against the
       patched RTL holds that list to it. The 49 new registers are found by
       name.
   * - Cones
     - ``scripts/eco_cones.py``
     - The cones of the 34 changed inputs and of the 49 new registers hold
       680 nets. 39 have the same structure as a net of the 1.0 netlist, and
       333 more have the same values (or the inverse) over 4,096 random
       patterns of the register outputs and ports. The solver proved 244 of
       these, 58 of them as inverses. The 128 that it refused differ only on
       rare decodes of the read index, which random patterns do not reach.
       364 gates are copied, and 34 register inputs are rewired.
   * - Patch
     - ``flow/eco/patch.tcl``
     - Read the 1.0 database with the extracted parasitics of both corners
       (worst slack 0.18 ns setup and 0.09 ns hold on the flow's
       constraints), removed the fillers, added the cells, and swept the 87
       gates that no longer drove anything. All 157,171 start cells were
       locked while the new ones were placed for the least wire length and
       legalized. 66 new loads moved to the buffer copy of their source
       nearest them.
   * - Clock and scan
     - ``flow/eco/patch.tcl``
     - Each new flop joined the ungated dsp_clk leaf of its nearest flop
       that has fewer than 16 sinks. Each went into the nearest dsp_clk
       chain that still had room below its share, after its nearest chain
       flop, so the 14 chains end with 938 or 939 flops.
   * - Repair
     - ``flow/eco/patch.tcl``
     - Held every start cell and net but those that the change touched.
       ``repair_design`` added 85 buffers, setup repair 53 and removed 7,
       hold repair added 3. No start cell was resized or moved.
   * - Global route and antennas
     - ``flow/eco/patch.tcl``
     - Removed the wires of the 203 routed nets that the change touched and
       routed the changed nets again. Two gcell edges end 2 tracks over
       their adjusted capacity. The antenna repair on the changed nets found
       no violation.
   * - Detailed route, fill and GDS
     - ``flow/route_detail.tcl``, ``flow/finish.tcl``,
       ``flow/merge_gds.py``, all unchanged
     - No router violation. The router found 24 antenna violations on its
       own wires and mended them with 25 metal bridges and one load gate
       (``antload3``), after which ``check_antennas`` found none. Fill and the
       merged GDS as in release 1.0.

The frozen check of sign-off compares the ECO layout with the 1.0 final
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - ``cells_added``
     - 579
     - at most 1,000
   * - ``cells_removed``
     - 87
     -
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,041
     -

Ports, pins, pin order, outline, placement and clock tree keep their 1.0
state, except for the 87 swept cells and the 49 new flops, which the ECO
configuration lists.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
     - Source
   * - Setup slack, ss
     - +0.240 ns
     - +0.229 ns
     - sign-off ``slack``
   * - Hold slack, ff
     - +0.079 ns
     - +0.080 ns
     - sign-off ``slack``
   * - dsp_clk insertion / skew, ss
     - 3.773 / 0.365 ns
     - 3.777 / 0.369 ns
     - ``make check-clocks``, ``make check-clocks-eco``
   * - cnv_clk insertion / skew, ss
     - 1.507 / 0.099 ns
     - 1.507 / 0.099 ns
     - same
   * - hclk insertion / skew, ss
     - 1.547 / 0.038 ns
     - 1.550 / 0.037 ns
     - same
   * - Placed cells
     - 103,458
     - 103,950
     - sign-off ``placement``
   * - Cell area
     - 1,056,839 um2
     - 1,061,441 um2
     - sign-off ``placement``
   * - Power, 17a workload
     - 255.1 mW
     - 255.5 mW
     - sign-off ``power``, estimate
   * - Static IR drop
     - 0.78%
     - 0.79%
     - sign-off ``ir``, estimate
   * - Scan flops
     - 13,636
     - 13,685
     - ``make scan-shift``, ``make scan-shift-eco``
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - sign-off ``drc``, ``routing``

The worst setup path is still the hclk read port
(``ahb_wdata`` to ``u_ahb_regs.rdata_q``), whose cones for bits 8 and 9 the
change rebuilds.

Attempts that were dropped
--------------------------

The first patch copied the whole cones of the new netlist, matched to the
layout by structure alone. It added 641 gates, and repair added 536 buffers
more (1,226 cells added), with the hclk read path 0.55 ns short before
repair and 0.20 ns short after routing. Matching by proof cut the copied
gates to 364. Placing them at the mean of the pins that they join left the
same path 0.29 ns short, because the last gates of the rdata cone sat far
from their register. Placing them for the least wire length among the locked
cells met it with 0.29 ns to spare on the flow's extracted timing.

A patch of one gate on the old input of each changed register (an
exclusive-or, a clear or a set by an existing net) was also tried. Random
simulation cannot see the difference between the old and new inputs, which
appears only when a read of 0x804, 0x805 or ``ID`` is answered, so no such
gate was found, and the cones are copied instead.

Cost of the scan stitching
--------------------------

The nearest chain of most new flops is chain 7 or 8, beside ``u_dsp_regs``.
Stitching every flop there would have left those chains 20 and 29 flops
longer than the others, which the floorplan check refuses, since it holds the
chains on one clock within one flop of each other. Each flop therefore goes
to the nearest chain with room. Of the 49, the farthest lie 1.3 to 1.5 mm
from the flop that they follow, where the nearest chain flop was 2 to 11 um
away. These scan wires are timed in shift mode at sign-off and pass.

Run time
--------

Times from the clean-clone run of ``make signoff`` on commit c8d64c1, on 8
threads, while a CI run shared the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 flow
     - ECO
   * - Synthesis
     - 5 s
     - 6 s
   * - Netlist to the database before detailed routing
     - 1 min 43 s (floorplan to global route)
     - 23 s (cones 10 s, patch to global route 13 s)
   * - Detailed routing
     - 18 s
     - 3 s
   * - Fill and GDS
     - 39 s
     - 11 s
   * - RTL to GDS
     - 2 min 27 s
     - 43 s

The ECO also needs the release layout's extracted parasitics, which the
hand-off writes in 31 s. Sign-off takes as long on the ECO layout as on the
release one, about 30 minutes, most of it in DRC.

What was not done
-----------------

The copied cones are not the smallest patch that the change needs. The read
word mux takes 164 of the 364 gates, since the new netlist's mux shares few
nets with the old one.

.. image:: eco1_patch.png

The added cells (red) over the die: the read word, peak and count logic
beside ``u_dsp_regs`` west of the history SRAM, the ``ID`` bits of the read
port and their buffers along the east edge of the CE array up to the register
port's pins, and the buffers of the long scan links to the chains in the
south-west. ``make eco-doc-images`` draws this picture and the window below.

.. image:: eco1_window.png
