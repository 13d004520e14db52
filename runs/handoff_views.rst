Hand-off views of the layout of commit 408c76c
==============================================

``make handoff`` rebuilt every hand-off view from
``build/flow/results/6_final.odb``, the layout of commit 408c76c, with the
scripts of commit 8d18f89. It took one minute on 3 threads, and a second build
from an empty folder gave the same six small views byte for byte.
``make handoff-views`` then copied the abstract, the two constraint files and
the three timing models into ``handoff/``. The final layout will replace this
one, and the views must then be built and copied again.

Cause and fix
-------------

The views of commit 408c76c had four faults. The constraints of each mode were
the timer's flat rewrite of the source constraints, so every timing exception
had lost its written reason. The Liberty models were timed from constraints
that still sourced the sign-off helper. Each file carried the layout tool's
version stamp. And none of the rules was ever rebuilt, because the stamp
function that lists their inputs is defined in the Makefile after the line
that includes ``handoff.mk``, so each rule had no prerequisite at all (``make
-p`` showed ``kenora_ec.lef:`` with nothing after the colon).

The rules now name their inputs by second expansion, and a changed layout or
script rebuilds exactly the views that depend on it. Each corner's SPEF is
extracted in a session of its own, and the Liberty model of that corner is
written in another session that reads only that corner's cell library. The
constraints of each mode are the source file with the helper taken out. The
reference register of each port budget is written by name, as the helper picks
it on the slow-corner parasitics, and the clocks are propagated outright. Every
comment and reason stays. The models are timed from the functional
constraints without ``set_driving_cell`` and without the case analysis of
``scan_en`` and ``test_mode``, so that the two test inputs get arcs too.
``ahb_readyout`` then also gets an arc from ``test_mode``, which reaches it
through the bypass of the hclk reset synchronizer. Every other table of the ss
model stays within 0.3 ps of a model written with the case analysis held.
Each view now starts with a line that names ``make handoff-views``, and each
model also names its estimates.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Folder
     - Corner or mode
     - Bytes
   * - ``kenora_ec.lef``
     - ``handoff/``
     - all
     - 105,808
   * - ``kenora_ec_func.sdc``, ``kenora_ec_shift.sdc``
     - ``handoff/``
     - func, shift
     - 6,773 and 7,187
   * - ``kenora_ec_ss_100C_1v60.lib``
     - ``handoff/``
     - ss 1.60 V 100 C, maximum RC
     - 478,135
   * - ``kenora_ec_tt_025C_1v80.lib``
     - ``handoff/``
     - tt 1.80 V 25 C, nominal RC
     - 546,010
   * - ``kenora_ec_ff_n40C_1v95.lib``
     - ``handoff/``
     - ff 1.95 V -40 C, minimum RC
     - 557,614
   * - ``kenora_ec.gds``, merged with the SRAMs
     - ``build/flow/handoff/``
     - all
     - 168,661,778
   * - ``kenora_ec.v``, without fill
     - ``build/flow/handoff/``
     - all
     - 19,498,214
   * - ``kenora_ec_<corner>.spef``
     - ``build/flow/handoff/``
     - each of the three corners
     - 140 to 149 MB

``build/flow/handoff/checksums.txt`` lists the size and SHA-256 of every view.
The GDS there equals ``6_final.gds`` byte for byte.

The SRAMs have a typical timing view only, which every model uses. No port
has a path that starts or ends at an SRAM, at any corner. dsp_clk clocks the
SRAMs, so its clock tree, pulse width and minimum period figures are
estimates in all three models, and the head of each model says so. Every
port but ``ahb_trans[0]``, which the block never reads, has arcs in each
model.

Abstract
--------

``make check-abstract`` reads the abstract back and holds each pin to the
edge that the integration notes give, and the supplies to the met5 strap ends
where the chip grid joins::

    check-abstract: PASS pin sides                    every pin on its documented edge
    check-abstract: PASS supply vccd1                 POWER, 79 shapes on met5 at the west and east edges
    check-abstract: PASS supply vssd1                 GROUND, 79 shapes on met5 at the west and east edges
    CHECK-ABSTRACT PASS

``make check-abstract-bad`` runs it on ``tests/cases/bad_abstract.lef``, whose
pins stand on the wrong edges and layers, and it fails there as it must::

    check-abstract: FAIL pin sides                    3 off their edge, such as {dsp_clk (met2 at 100.1, 0.2)} ...
    check-abstract: FAIL supply vccd1                 POWER, 2 shapes, none on the east edge, elsewhere: {met4 ...}
    PASS: check_abstract.tcl rejected the misplaced signal and supply pins

Models against the block
------------------------

``make handoff-compare`` times a handful of ports on the layout with each
corner's SPEF and the constraints of the models, and reads the same arcs from
each model at zero input slew and at the constraints' output load of 10 fF,
added to the pin's own capacitance, which the model's load index counts. The
block figure of a setup or hold arc is the latest or earliest port arrival
that still meets the check, counted from the clock edge at the pin. Of a
clock-to-output arc, it is the arrival at the output. The rising-data rows:

.. list-table::
   :header-rows: 1

   * - Port and arc
     - ss model (ns)
     - ss block (ns)
     - Model less block, ss / tt / ff (ns)
   * - ``tx_data[0]`` setup to dsp_clk
     - -2.515
     - -2.215
     - -0.300 / -0.300 / -0.300
   * - ``tx_data[0]`` hold to dsp_clk
     - 3.088
     - 3.138
     - -0.050 / -0.050 / -0.050
   * - ``ahb_wdata[0]`` setup to hclk
     - 3.167
     - 3.567
     - -0.400 / -0.400 / -0.400
   * - ``adc_data[0]`` setup to cnv_clk falling
     - -1.445
     - -0.645
     - -0.800 / -0.800 / -0.800
   * - ``rx_data[0]`` late delay from dsp_clk
     - 5.910
     - 6.199
     - -0.289 / -0.160 / -0.105
   * - ``rx_data[0]`` early delay from dsp_clk
     - 5.903
     - 5.608
     - 0.295 / 0.159 / 0.106
   * - ``ahb_rdata[0]`` late delay from hclk
     - 4.249
     - 4.459
     - -0.210 / -0.111 / -0.072
   * - ``dac_data[0]`` late delay from cnv_clk
     - 4.096
     - 4.299
     - -0.203 / -0.109 / -0.071

Two differences account for every row. The setup and hold arcs leave out the
clock uncertainty (0.3, 0.4 and 0.8 ns for setup, 0.05 ns for hold), which the
chip's own constraints add at the pin. The clock-to-output arcs leave out the
5% derate for on-chip variation, so the late delays are 5% short of the
block's and the early delays 5% long. The chip's own derate, applied to the
model as to any cell, restores them. The rows for falling data, ``tx_valid``,
``scan_in[0]``, ``tx_ready`` and ``dsp_stop_ack`` in
``build/flow/handoff/compare_<corner>.txt`` differ in the same way.

Exceptions in the models
------------------------

The model writer warns that it leaves out every exception with ``-to`` or
``-through``. The functional constraints hold six with ``-to`` (the crossing
bounds and the hold false paths between the clocks) and none with
``-through``. Of the 351 paths between a port and a register, none joins two
clocks, so leaving those six out changes no arc of the models.

The reset ports carry exceptions with ``-from`` only, which the writer keeps,
but it does not keep ``-ignore_clock_latency``. The block bounds the wire from
``dsp_rst_n`` to its synchronizer at 9.435 ns, with 9.647 ns to spare at ss.
The model turns that into a setup arc of -3.864 ns against dsp_clk, counted
through the clock tree, which the block never asks for. The same holds for
``cnv_rst_n`` and ``hrst_n``. The resets are asynchronous, so you should keep
the hand-off constraints' bounds for them at the chip level and not rely on
these arcs.

Constraints read alone
----------------------

OpenSTA read the netlist, the ss SPEF and ``kenora_ec_func.sdc`` with nothing
else sourced, and found every reference register. It warned only that the tap
cells, which the netlist keeps, have no timing view. Its worst setup and hold
slack of each path group equals that of the layout tool within 0.01 ns. On
``rx_data[0]`` it gives 3.215 ns of slack, where the layout tool gives
2.981 ns, because it counts the late clock arrival at the reference register
and no common path credit, and the layout tool the early arrival with a
credit of 0.176 ns.

Sign-off
--------

``signoff run signoff/kenora_ec.toml --only rebuilt --out build/signoff_rebuilt_h``
found each committed view equal to the built one::

    PASS  rebuilt      6 of 6 items passed, 0 s

Against a copy of the built views with one input delay changed in
``kenora_ec_func.sdc`` and an ss model without the test input arcs, it
failed as it must::

    fail handoff/kenora_ec_func.sdc: differs from build/handoff_dev/flow_bad/handoff/kenora_ec_func.sdc
    fail handoff/kenora_ec_ss_100C_1v60.lib: 1 entries differ from build/handoff_dev/flow_bad/handoff/kenora_ec_ss_100C_1v60.lib: (its groups)

What was not checked
--------------------

No chip-level design was timed with the models or routed to the abstract.
The GDS is the one whose whole sign-off run found 12 npc.2 markers, and DRC
and LVS were not run on it again. The netlist was not simulated here. Every
figure that involves an SRAM path is an estimate. A whole sign-off run also
judges the ``rebuilt`` check, which needs ``make handoff`` to have run first.

Closing layout
--------------

The views were built again from the closing layout (commit 1f2c28b) and in
the release clone (``runs/release_1.0.rst``). On that layout the models
still differ from the block by the clock uncertainty on setup (0.3, 0.4 and
0.8 ns for dsp_clk, hclk and cnv_clk ports) and by 0.05 ns on hold, as
``make handoff-compare`` reports at ss, for example ``tx_data[0]`` setup
-2.300 ns in the model against -2.000 ns in the block.
