Release 1.8
===========

Release 1.8 of Kenora-EC is commit bb29057. It is a new layout of the
release 1.7 function with one repair of the release 1.7 RTL. Its sources are
those of release 1.7 with the patches of ``ack/`` applied on top (``make
ack-src``). The layout is the release 1.6 flow, spare islands and second slew
round included, run on these sources in ``build/ack`` (``make layout-ack``)
with the settings of ``flow/ack/settings.mk``, which hold every pin at its
1.7 place and aim the clock leaves at 0.18 ns of slew. The sign-off
configuration is ``signoff/kenora_ec_ack.toml`` (``kenora_ec-ack``). ``ID``
still reads version 3. The 1.7 layout and ``make signoff-1v7`` still run from
the tree but are not part of CI since this release.

Release 1.8 is signed off. The whole run of its configuration ended
``SIGNOFF PASS kenora_ec-ack: 30 passed; not applicable: frozen, levels,
faults, record``, and every project check of ``make signoff-1v8`` passed but
the spare report, which ends OPEN on one case that ``signoff/pending`` lists.
Its ``--release`` run, which allows nothing open, ended ``SIGNOFF PASS
kenora_ec-ack: 31 passed``. The commits after bb29057 add the figures, this record and the
README; the layout and every view are those of bb29057.

Repair
------

In release 1.7 the dsp side raised ``dsp_stop_ack`` on ``link_stopped_q``,
a level that the cnv side set while it was out of service and saw either
request, and that answered no particular request. After a clear the level
stayed high at the dsp side for its round trip. A ``DSP_STOP`` set again
within that time was acknowledged on the report of the earlier stop, while
the cnv side, which had already seen the request and the acknowledge low,
started a converter cycle in service before it saw the new request. A report
made for ``CNV_STOP`` was taken the same way, and so was ``cnv_in_reset_dsp``
just after a cnv reset's release. The link then served a cycle with
``dsp_stop_ack`` high, also after dsp_clk had been stopped under it.

A report that is fresh for the present request cannot be had in every case:
with cnv_clk stopped under ``cnv_stop_ack``, the interface asks for the
acknowledge of a ``DSP_STOP`` that the cnv side can never see. Release 1.8
instead makes every report binding. The cnv side counts its stops as rounds
of a two-bit Gray count, ``stop_gray_q``, which it steps to an odd value on
a stop reason (either request, or its own reset) and to the next even value
when the reason is gone. It serves only at the count that the dsp side has
released in ``stop_released_q``, and the dsp side releases the last even
count it has seen only while neither ``DSP_STOP`` nor ``dsp_stop_ack`` is
up. ``dsp_stop_ack`` rises only while a round is open, so the link is out of
service from before the acknowledge rises until the dsp side releases it,
after the request is cleared and the acknowledge has fallen, whichever stop
the round began for. The count steps back to an even value only from the
value just above the release, so it never runs a whole turn ahead of the dsp
side. The ``cnv_in_reset_dsp`` term of the acknowledge is gone, since a cnv
reset is a stop reason that opens a round.

The other answers that one domain takes from another were read for the same
cause. ``cnv_stop_ack`` comes from the cnv side's own request synchronizer,
the configuration and read handshakes are four-phase, and ``TX_DRAINED``
feeds only ``FRAMING_BUSY``, while the dsp side itself holds a new
``FRAMING`` until its path is idle. None needed a change, and no test was
added for them.

The function is otherwise that of release 1.7. The acknowledge still
follows two synchronizers and one register in each direction. The return to
service waits for the release, one round trip more: the stop record gives a
worst return of 43 dsp_clk and 14 cnv_clk cycles against 37 and 12 for 1.7,
within the limit of 64. ``make ack-unchanged`` checks that ``cnv_link.sv`` is
the only RTL file that differs from release 1.7, so the register crossing
bench and the ``CLIP_COUNT`` proof of 1.7 and 1.6 stand for 1.8 as they run.

Tests
-----

The restop run of the bench (``ack/tb.patch``) sets ``DSP_STOP`` again 30
to 100 ns after the write that cleared ``DSP_STOP`` or ``CNV_STOP``, in
steps of 2.5 ns at random clock phases, stops dsp_clk under the acknowledge
in half of its 116 rounds, and fails at any rising cnv_clk edge that ends a
cycle with ``dac_valid`` high while ``dsp_stop_ack`` was high in it, with
the bench's bit-exact checks and both stop limits. Sign-off runs its rounds
at the end of the stops run of seed 4 (``+restop``), since its bench takes
at most twelve runs. On the release 1.7 RTL (``make ack-before``)::

    restop: round 5, DSP_STOP set again 35.0 ns after the clear: dac_valid is high in the converter cycle that ends at 14676.295 ns, and dsp_stop_ack is high from 14647.968 ns in it
    restop: 116 rounds, 45 cycles in service under dsp_stop_ack in 40 rounds
    BENCH FAIL (45 errors)

The converter link stop bench (``tb/cnv_link_stops_tb.sv``, ``make
ack-stops``) works the handshake at the link's ports alone, in 300 rounds a
seed of eleven scenarios: both set-again cases, both stops in either order,
``DSP_STOP`` while cnv_clk is stopped under its acknowledge or the cnv domain
is in reset, resets during stops, ``CNV_STOP`` while dsp_clk is stopped, and
a request cleared under a stopped dsp_clk followed by ``CNV_STOP``, a cnv_clk
stop and ``DSP_STOP`` again. On release 1.8 all eight seeds pass, with a
worst acknowledge of 12 dsp_clk and 4 cnv_clk cycles and a worst return of
23 dsp_clk cycles. On release 1.7 (``make ack-stops-bad``) every seed fails,
546 times with the acknowledge high in a cycle in service::

    stops: FAIL round 7 (DSP_STOP set again after a CNV_STOP clear 76.676 ns later) at 13314.280 ns: dac_valid and dsp_stop_ack are high together (dsp_stop_ack rose at 13302.458 ns, dac_valid at 13314.280 ns)

Two other failures of that bench on release 1.7, on seeds 3 and 8, came from
a dsp reset asserted during a dsp stop: the link started one more cycle in
service whose sample went on from before the reset. Release 1.8 passes both.
The release 1.6 converter link bench passes on the 1.8 link (``make
ack-split``).

Layout
------

The first 1.8 layout placed the pins as every release before it, at the
floorplan and from the netlist alone, and the changed link moved 115 of them
by up to 229 um from their 1.7 places. The floorplan of release 1.8 now
draws each signal pin's shape from the 1.7 abstract instead. A first try
with ``place_pin`` put the centres that fall halfway between two database
units off the grid and left 324 off-grid router violations on met2, so the
shapes are drawn in database units. On that layout sign-off's clock check read
155.5 ps of slew at the typical corner on 36 clock pins, over its 150 ps
limit, in leaves that reach into the pass at the CE array's south-east
corner. The leaves now aim at 0.18 ns at the slow corner, and a trial of that
setting in its own folder passed the clock, slack and electrical checks
before the layout was made again.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup / hold (flow)
     - Overflow (tracks)
     - Outcome
   * - 1.7 final
     - +0.401 / +0.104 ns
     - 15
     - released as 1.7
   * - 1.8, pins placed by the flow
     - +0.554 / +0.086 ns
     - 3
     - 115 pins moved by up to 229 um
   * - 1.8, 1.7 pins by ``place_pin``
     - not finished
     - 43
     - 324 off-grid router violations
   * - 1.8, 1.7 pins drawn
     - +0.259 / +0.095 ns
     - 18
     - clock slew 155.5 ps at tt on 36 pins
   * - 1.8, leaves at 0.18 ns
     - +0.179 / +0.059 ns
     - 23
     - released: sign-off's clock, slew and slack pass (setup +0.304 ns, hold
       +0.067 ns)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Files
     - Verdict
   * - ``make signoff-ack SPARE_HOLD=1 SIGNOFF_RECORD=1`` on the layout of
       ``make layout-ack``
     - working tree equal to bb29057 in every input of the layout and the
       configuration
     - ``SIGNOFF PASS kenora_ec-ack: 30 passed; not applicable: frozen,
       levels, faults, record`` in 49 minutes, run with ``--record``, whose
       figures are the rows of ``kenora_ec-ack`` in ``runs/signoff.csv``.
       Both modes (func, shift) are in the configuration and passed
   * - the other parts of ``make signoff-1v8``, one by one with
       ``SPARE_HOLD=1``
     - the same
     - all passed: hand-off views, clocks, abutments, floorplan and its bad
       case, reset on RTL and netlist (8 outputs, 8 seeds), scan shift (16
       chains, 13,694 flops), equivalence and its bad case, gating (20 pins)
       and its bad case, spare report (OPEN on bits 5, 7, 9 and 31, listed)
       and its bad cases, stop record, the restop run on the 1.7 RTL, the
       converter link stop bench on 1.8 and on 1.7, the 1.6 converter link
       bench on the 1.8 link, ``ack-unchanged``, the register crossing bench
       and its bad case, ``hold-unchanged``, the converter link bench's bad
       case and the ``CLIP_COUNT`` proof with its bad cases
   * - ``signoff run signoff/kenora_ec_ack.toml -D flow=build/ack/flow
       --release``, the release bars with nothing open, on the same layout
     - working tree at 8625c68
     - ``SIGNOFF PASS kenora_ec-ack: 31 passed; not applicable: frozen,
       levels, faults`` in 58 minutes, with the same figures as the whole run
       above and the record check passing against ``runs/signoff.csv``
   * - ``signoff lock``
     - working tree
     - ``LOCK PASS``
   * - ``.ci/run`` with an empty HOME
     - 1040859
     - 14 steps passed and none failed in 60 minutes, the two sequences side
       by side. The 1.8 layout that it built equals the one signed off: the
       final DEF, the final netlist and the synthesized netlist have the same
       MD5 sums (8508a047..., 34e8e413..., 21a0f62d...)
   * - ``make layout-hold`` after the change of the floorplan script, which
       draws the pins only where ``PIN_PLACES`` is set
     - working tree at 1040859
     - only the floorplan stage ran again, and its result was unchanged. The
       1.7 final DEF and netlist keep their MD5 sums of the 1.7 record
       (3623f521..., 936d645b...)

Figures
-------

From the whole run of the configuration (SRAM figures are estimates),
against release 1.7 (``runs/release_1.7.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7
     - 1.8
   * - Worst setup, ss
     - +0.498 ns (func, lane product)
     - +0.304 ns (func, lane product)
   * - Worst hold, ff
     - +0.090 ns (scan path from a lane into the interpolator)
     - +0.067 ns (scan path from one lane's delay line into the next)
   * - Recovery (ss) / removal (ff)
     - +2.155 / +0.092 ns
     - +0.812 / +0.113 ns
   * - IR drop
     - 0.93% (16.8 mV)
     - 0.88% (15.8 mV)
   * - Power
     - 185.84 mW
     - 184.38 mW
   * - Synthesized cells / registers
     - 86,856 / 13,753
     - 86,461 / 13,759
   * - Logic cells / utilization (sign-off)
     - 86,218 / 69.7%
     - 85,970 / 69.4%
   * - Wire length
     - 4,532,800 um
     - 4,530,553 um
   * - Global-route overflow
     - 15 tracks
     - 23 tracks
   * - DRC, LVS, antennas, router, slew
     - clean; slew met
     - clean; slew met
   * - Bench lines / branches, mutants
     - 99.0% / 98.1%, all killed (30 of 30, 20 of 20)
     - 99.0% / 98.1%, all killed (30 of 30, 20 of 20)

Project checks of the 1.8 layout: dsp_clk skew and insertion at ss 0.546 /
3.335 ns, cnv_clk 0.032 / 1.113 ns, hclk 0.013 / 0.903 ns (``make
check-clocks-ack``); utilization by the floorplan check's measure 68.8% with
every pin on its edge; scan shift through 16 chains of 13,694 flops; every
control output known after reset in 8 seeds on the RTL and the final
netlist; each SRAM clock pin pulsing only with an access; and the stop record
of ``runs/stops_1v8.rst`` (worst acknowledge 11 dsp_clk and 3 cnv_clk cycles,
worst return to service 43 and 14). The bench took 66 s in sign-off's
simulator, with the restop rounds in the stops run of seed 4.

The six new registers are the stop round and its synchronizers and the
release and its synchronizer, less the old report and its synchronizer.
The dsp_clk skew rose from 0.522 to 0.546 ns against the 0.6 ns limit, and
the setup slack fell from +0.498 to +0.304 ns on the same kind of path, a
lane's product. Every pin of the abstract has its 1.7 shape and place.

What stays open
---------------

* Global routing ends 23 tracks over the adjusted capacity against a plan of
  none. Detailed routing is clean.
* The spare report of the 1.8 layout finds no spare for bits 5, 7, 9 and 31
  of the ``CLIP_COUNT`` clear with both legs within the slew limit (40.5 to
  55.5 fF on the first leg against 12.0 to 23.1 fF for their drivers). ``make
  spare-report-ack`` ends OPEN on them, and ``signoff/pending`` lists them.
* The restop run sets only ``DSP_STOP`` again, with cnv_clk running and no
  reset in a round, and its phases are random rather than swept. The link
  stop bench reaches the other cases at the link's ports, but it runs in zero
  delay, so no synchronizer takes its extra cycle, and it draws no reset of
  one domain while the other domain's clock is stopped, no overlapping dsp
  and cnv resets, no request set during its own domain's reset, and no hclk
  reset. Sign-off does not run the link stop bench.
* After a clear, the return to service takes one round trip more than in
  release 1.7, and two when the request was set again while the previous
  round was open.
* The items of release 1.7 stand: a cnv reset in the capture window of the
  edge that ends a cycle, an AHB transfer sampled more than two hclk edges
  before the internal release, the limits of the register crossing and
  converter link benches, the phase-dependent ``READ_PENDING`` check, the
  margin of ``rd_word_q``, the bench time over 40 s, ``ID`` version 3 in
  releases 1.5 to 1.8, and ``equiv-bad-datapath``.
