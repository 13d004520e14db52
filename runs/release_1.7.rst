Release 1.7
===========

Release 1.7 of Kenora-EC is commit 71ca481. It is a new layout of the
release 1.6 function with one repair of the release 1.6 RTL. Its sources are
those of release 1.6 with the patches of ``hold/`` applied on top (``make
hold-src``). The layout is the release 1.6 flow, spare islands and second
slew round included, run on these sources in ``build/hold`` (``make
layout-hold``), and the sign-off configuration is
``signoff/kenora_ec_hold.toml`` (``kenora_ec-hold``). ``ID`` still reads
version 3. The 1.6 layout and ``make signoff-1v6`` still run from the tree
but are not part of CI since this release.

Release 1.7 is signed off. The whole run of its configuration ended
``SIGNOFF PASS kenora_ec-hold: 30 passed; not applicable: frozen, levels,
faults, record``, and every project check of ``make signoff-1v7`` passed but
the spare report, which ends OPEN on one case that ``signoff/pending`` lists.
Its ``--release`` run, which allows nothing open, ended ``SIGNOFF PASS
kenora_ec-hold: 31 passed``. The commits after 71ca481 add the documents,
this record and the README; the layout and every view are those of 71ca481.

Repair
------

The register port loads its holding registers under ``cfg_launch``, which
was ``!cfg_req_q && !cfg_ack_sync && dirty_q``. An hclk reset clears
``cfg_req_q`` and sets ``cfg_ack_sync`` and ``dirty_q``, but each flop
leaves its reset at its own moment. Where ``cfg_req_q`` clears first, the
launch is high over that skew, and an hclk edge inside it loads each bit of
the holding registers from the update, from the register or from the default
that the same reset is writing. In the dsp_clk cycle between the edge that
takes an update (D1) and the edge that loads it (D2) the dsp side then loads
a mix. ``read_start`` had the same fault through ``READ_PENDING``
(``rd_req_q || rd_ack_sync``), for a second ``READ_SELECT`` write whose data
phase ends at the reset.

Each enable now also needs a flag, ``cfg_idle_q`` or ``rd_idle_q``, that
copies the inverse of the request but resets to 0. It is 0 from the launch
until the request falls, and the reset holds it at 0, so no order of the
clears and sets can raise an enable while a request is outstanding. Out of
reset the flag equals the inverse of the request, and its one 0 after the
release falls while the acknowledge synchronizer, which resets to 1, still
holds the enable off, so the function is that of release 1.6. In the
synthesized netlist ``cfg_idle_q`` enters the launch's ``and3_4``, which
drives the holding registers' select, and ``rd_idle_q`` the ``and3b_1`` of
the read start.

Zero-delay simulation orders the reset ahead of the edge and cannot show the
fault. The register crossing bench (``make hold-split``, ``tb/regs_split_tb.sv``
of ``hold/tb.patch``) runs ``ahb_regs`` and ``dsp_regs`` with the top level's
reset synchronizers and places at the hclk edge of the assertion every value
that the flops feeding each enable can settle to, with six mixes of old and
default data bits. On 1.7 all 48 configuration and 4 read placements pass. On
release 1.6 (``make hold-split-bad``)::

    configuration: 48 placements, 5 failed
    configuration:   the holding registers changed at the edge of the assertion: ECHO from ADAPT 1 DELAY 20 STEP 5 to ADAPT 1 DELAY 4 STEP 15
    configuration:   echo fields at D2: ADAPT 1 DELAY 4 STEP 15, expected ADAPT 1 DELAY 20 STEP 5
    read: 4 placements, 1 failed
    read:   rd_index_hold changed at the edge of the assertion from 806 to 805
    read:   the dsp side took read index 805, expected 806
    BENCH FAIL

The launch opens in 6 of the 48 configuration placements on 1.6, and the one
of them that keeps every data bit old reloads the same values and passes. A
wrong mend, with the flags resetting to 1, failed the bench in both
scenarios. The other registers that one domain takes from another under a
handshake were read for the same cause. ``rd_word_q`` loads on the echo
core's answer, which no reset raises, and a dsp reset clears it directly, as
the interface document says. The converter FIFO words are written at the free
slot under enables from flops with no reset, since release 1.6.
``hold-unchanged`` checks that ``cnv_link`` and ``dsp_regs`` are those of
release 1.6, so the converter link bench and the ``CLIP_COUNT`` proof of
release 1.6 hold for 1.7 as they run.

Layout
------

``make layout-hold`` ran once, on 8 threads in about 5 minutes. Synthesis
gives 86,856 cells against 85,726 for 1.6, with 13,753 registers against
13,751. The two flags are the 2 new registers, and the rest of the
difference comes from the synthesis mapping the changed netlist anew. The global route ends
15 tracks over its adjusted capacity against 201 for 1.6, because the second
slew round found 5 pins over its margin and inserted 2 buffers, against 74
buffers in 46 nets on the 1.6 placement. The detailed router ends with no
violation and no antenna over a rule.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup / hold (flow)
     - Overflow (tracks)
     - Outcome
   * - 1.6 final
     - +0.444 / +0.086 ns
     - 201
     - released as 1.6
   * - 1.7
     - +0.401 / +0.104 ns
     - 15
     - released: sign-off's slew and slack pass (setup +0.498 ns, hold
       +0.090 ns)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Files
     - Verdict
   * - ``make signoff-hold SPARE_HOLD=1 SIGNOFF_RECORD=1`` on the layout of
       ``make layout-hold``
     - working tree equal to 71ca481 in every input of the layout and the
       configuration
     - ``SIGNOFF PASS kenora_ec-hold: 30 passed; not applicable: frozen,
       levels, faults, record`` in 70 minutes, run with ``--record``, whose
       figures are the rows of ``kenora_ec-hold`` in ``runs/signoff.csv``.
       Both modes (func, shift) are in the configuration and passed
   * - the other parts of ``make signoff-1v7``, one by one with
       ``SPARE_HOLD=1``
     - the same
     - all passed: hand-off views, clocks, abutments, floorplan and its bad
       case, reset on RTL and netlist (8 outputs, 8 seeds), scan shift (16
       chains, 13,688 flops), equivalence and its bad case, gating (20 pins)
       and its bad case, spare report (OPEN on bit 11, listed) and its bad
       cases, stop record, the register crossing bench and its bad case,
       ``hold-unchanged``, the converter link bench and the ``CLIP_COUNT``
       proof with its bad cases
   * - ``signoff run signoff/kenora_ec_hold.toml -D flow=build/hold/flow
       --release``, the release bars with nothing open, on the same layout
     - working tree at 420a231
     - ``SIGNOFF PASS kenora_ec-hold: 31 passed; not applicable: frozen,
       levels, faults`` in 65 minutes, with the same figures as the whole run
       above and the record check passing against ``runs/signoff.csv``
   * - ``signoff lock``
     - working tree
     - ``LOCK PASS``
   * - ``.ci/run`` with an empty HOME
     - 420a231
     - 14 steps passed and none failed in 58 minutes, the two sequences side
       by side. The 1.7 layout that it built equals the one signed off: the
       final DEF, the final netlist and the synthesized netlist have the same
       MD5 sums (3623f521..., 936d645b..., 02a7b5a1...)

Figures
-------

From the whole run of the configuration (SRAM figures are estimates),
against release 1.6 (``runs/release_1.6.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6
     - 1.7
   * - Worst setup, ss
     - +0.526 ns (func, lane product)
     - +0.498 ns (func, lane product)
   * - Worst hold, ff
     - +0.098 ns (scan input into the CE unit)
     - +0.090 ns (scan path from a lane into the interpolator)
   * - Recovery (ss) / removal (ff)
     - +0.699 / +0.105 ns
     - +2.155 / +0.092 ns
   * - IR drop
     - 0.92% (16.5 mV)
     - 0.93% (16.8 mV)
   * - Power
     - 189.03 mW
     - 185.84 mW
   * - Logic cells / utilization (sign-off)
     - 85,129 / 69.6%
     - 86,218 / 69.7%
   * - Wire length
     - 4,513,392 um
     - 4,532,800 um
   * - Global-route overflow
     - 201 tracks
     - 15 tracks
   * - DRC, LVS, antennas, router, slew
     - clean; slew met
     - clean; slew met
   * - Bench lines / branches, mutants
     - 99.0% / 98.1%, all killed
     - 99.0% / 98.1%, all killed (30 of 30, 20 of 20)

Project checks of the 1.7 layout: dsp_clk skew and insertion at ss 0.522 /
3.467 ns, cnv_clk 0.043 / 1.226 ns, hclk 0.030 / 1.006 ns (``make
check-clocks-hold``); utilization by the floorplan check's measure 69.0% with
every pin on its edge; scan shift through 16 chains of 13,688 flops; every
control output known after reset in 8 seeds on the RTL and the final
netlist; each SRAM clock pin pulsing only with an access; and the stop record
of ``runs/stops_1v7.rst`` (worst acknowledge 11 dsp_clk and 3 cnv_clk cycles,
worst return to service 37 and 12). The bench took 88 s in sign-off's
simulator in this run, with the project's checks running beside it, against
65 s for 1.6.

The dsp_clk skew rose from 0.401 to 0.522 ns against the 0.6 ns limit. Of
the abstract's pins, 47 moved from their 1.6 places, by up to 92.5 um
(``rx_data`` and ``rx_valid``), and 60 lie up to 21.8 um from their 1.4
places, all on their edges.

What stays open
---------------

* Global routing ends 15 tracks over the adjusted capacity against a plan of
  none.
* The spare report of the 1.7 layout finds no spare for bit 11 of the
  ``CLIP_COUNT`` clear with both legs within the slew limit (46.6 fF on the
  first leg against 20.8 fF for its ``a221oi_2`` driver). ``make
  spare-report-hold`` ends OPEN on it, and ``signoff/pending`` lists it. The
  filter of the 1.6 target, which allowed bit 31 alone, rejects this layout's
  report.
* The register crossing bench takes its lists of flops from the RTL by hand,
  places one edge of each scenario at one place between two dsp_clk edges,
  runs six mixes of old and default data bits rather than every mix, and
  stands in for the echo core, so a torn update or index is not followed
  into the taps or ``CLIP_COUNT``. Its read scenario lets the reset reach the
  dsp side 3 ps after the dsp side takes the index. It reaches inside both
  modules, so sign-off does not run it.
* A cnv reset asserted inside the capture window of the rising edge that
  ends a cycle in service can count that cycle although ``dac_valid`` fell
  before the edge. The interface document says so.
* An AHB transfer sampled more than two hclk edges before the internal
  release ends in the reset with an OKAY, read data 0 and no write. The
  interface document says so.
* The converter link bench of release 1.6 keeps its limits: one edge of each
  scenario and one clock phase, whole words, hand-made flop lists, and a
  pointer copy after a dsp reset that hides a wrong transmit write pointer.
* The bench's every-run check that ``READ_PENDING`` never reads 1 again
  without a ``READ_SELECT`` write depends on the clock phase.
* ``rd_word_q`` takes every answer of the echo core, also to an aborted read,
  which is safe while that answer comes at least one dsp_clk edge before a
  new read can load its index.
* The bench takes over the 40 s at which sign-off notes that gate simulation
  and mutants slow down.
* ``ID`` stays version 3, so software cannot tell 1.7 from 1.6 or 1.5.
* ``equiv-bad-datapath`` stays pending, as in every release.
