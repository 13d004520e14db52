Release 1.6
===========

Release 1.6 of Kenora-EC is commit 82331b3. It is a new layout of the
release 1.5 function with three repairs of the release 1.5 RTL. Its sources
are those of release 1.5 with the patches of ``repair/`` applied after those
of ``eco/``, ``lp/`` and ``eco2/`` (``make repair-src``). The layout is the
release 1.4 flow, spare islands included, run on these sources in
``build/repair`` (``make layout-repair``), and the sign-off configuration is
``signoff/kenora_ec_repair.toml`` (``kenora_ec-repair``). ``ID`` still reads
version 3. The ECO of release 1.1 and the metal-only change of release 1.5 are
not part of the build since this release, and run at commit bd8f189.

Release 1.6 is signed off. The whole run of its configuration, in a clean
clone brought to 82331b3, ended ``SIGNOFF PASS kenora_ec-repair: 30 passed;
not applicable: frozen, levels, faults, record``, and every project check of
``make signoff-1v6`` passed but the spare report, which ends OPEN on one case
that ``signoff/pending`` lists. The commits after 82331b3 add the record of
sign-off figures, this record and the README; the layout and every view are
those of 82331b3.

Repairs
-------

Aborted reads across a dsp_clk stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An hclk reset while dsp_clk was stopped left the dsp side holding the
aborted read: its request synchronizer, ``rd_busy`` and ``rd_index_q`` were
cleared by the dsp reset alone. When the clock returned, the dsp side
finished that read and raised its acknowledge, and the register port took it
as the answer of the next request. The configuration handshake had the same
fault for a request still in the dsp side's synchronizer.

``hrst_n`` now reaches the dsp side through ``u_hclk_reset_to_dsp``, a reset
synchronizer in dsp_clk, which clears both request synchronizers and the
read's acknowledge, busy and start flags at once, also while dsp_clk is
stopped. The configuration's acknowledge is left out of that reset, so a
taken update stays acknowledged until the dsp side sees the request low and
the register port cannot load its holding registers while the update may
still be loading. A first version cleared that acknowledge too. A dsp_clk
stop in the one cycle between taking an update and loading it, an hclk reset
during the stop and a return of the clock at the hclk edge that loads the
defaults would then have applied a mix, as reading the RTL showed. The
configuration loads follow a registered apply pulse,
and ``RESIDUAL_PEAK`` and ``CLIP_COUNT`` restart on the echo core's answer
rather than on ``rd_busy``, so the reset's assertion cannot cut a load or a
restart in half. An aborted read that the core had started (four dsp_clk
edges after the request) still restarts the word when the core answers, as
it did before when dsp_clk ran through the reset. The new run ``aborts``
follows the issue's steps with dsp_clk stopped 1 to 6 edges after the
request, sweeps a ``READ_SELECT`` write around the clock's return, and
checks aborted configuration updates. On the release 1.5 RTL
(``make repair-before``)::

    aborts: read stopped 3 dsp_clk edges after its request, 0x806 selected while stopped, READ_DATA reads 00000195 for index 0x806, expected 0
    aborts: read stopped 4 dsp_clk edges after its request, 0x806 selected while stopped, READ_DATA reads 000006f9 for index 0x806, expected 0

The clips run of release 1.5 expected a read aborted 2 edges after its
request to restart the count. That now needs 4 edges, so its rule moves with
the repair (in ``repair/tb.patch``). ``make repair-monitor-words`` proves the
count's rule from any state on the 1.6 ``dsp_regs``, with the three faults of
``make repair-monitor-words-bad`` rejected.

Converter FIFO pointers at a reset assertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The binary and Gray copies of each pointer were separate registers written
from one next value under an enable that a reset clears at once. A reset
asserted inside their capture window could leave them disagreeing, and the
pair or sample written at that edge could be half cleared. Now each pointer
is one Gray register with its binary value derived, and the cnv side's two
pointers, which always move together, are one register
(``cnv_pointer_gray``). FIFO words are written at every edge into the free
slot, from registers that no reset clears, and are published only by the
pointer step. ``dac_data`` is masked with ``dac_valid`` at the port. A
transmit push is staged one dsp_clk edge, behind a flag that the dsp reset
clears, because the data and valid of the interpolator are cleared at once.
Zero-delay simulation orders a reset ahead of the edge, so the converter link
bench (``make repair-split``) places by hand, one combination a pass, every
value that the flops the assertion reaches can settle to, at a cnv reset
where the cnv pointer steps from 0111 to 1000 and at dsp resets where the
transmit write pointer steps and where the receive head loads. On 1.6 all 136
placements pass. On release 1.5 (``make repair-split-bad``)::

    split: cnv reset at a converter edge that steps the cnv pointer, 3072 placements, 3068 failed
    split: dsp reset at a dsp_clk edge that steps the transmit write pointer, 64 placements, 60 failed
    split: dsp reset at a dsp_clk edge that steps the transmit write pointer, 64 placements, 60 failed
    split: dsp reset at a dsp_clk edge that loads the receive head, 64 placements, 60 failed
    BENCH FAIL (3248 placements)

``ahb_readyout`` during reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_readyout`` was the response masked with the synchronized reset, so it
was low through every hclk reset and gave an IDLE or BUSY in the first cycle
after the reset a wait state. A flag in the response flops now marks a
transfer held in its data phase, and ``ahb_readyout`` is low in reset for
that transfer alone. The response flops have no reset, so that a transfer
sampled just before the release can be held. Sign-off's gate simulation,
which starts them from random values, then saw ``ahb_readyout`` low at one
falling hclk edge in reset: a start-up value of the first ERROR cycle with
the flag set. The flag is now also cleared in that cycle when ``ahb_ready``
is high, which a real ERROR response never has, so ``ahb_readyout`` is high
from the first rising hclk edge. The regs run checks it after all three resets and after
an hclk reset alone, and the every-run check of ``ahb_readyout`` in reset
follows the new rule. On the release 1.5 RTL::

    readyout: ahb_readyout is low at 17 of 17 falling edges of hclk during all three resets with the bus idle
    readyout: IDLE with ahb_sel high in the first cycle after hrst_n rises gets 1 wait states and OKAY after all three resets

Layouts
-------

Every layout below is ``make layout-repair``, the release 1.4 flow with its
settings and islands, on 8 threads in about 5 minutes, judged by the flow's
extracted timing, its global and detailed routing and, from the second on,
sign-off's slew and slack. The flow repeats exactly with the same files and
thread count. The rows are those of ``runs/runs.csv`` whose names begin with
``repair_``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup / hold (flow)
     - Overflow (tracks)
     - Outcome
   * - trial
     - release 1.5 sources, to try the 1.6 build
     - +0.689 / +0.081 ns
     - 3
     - the build works; not a release
   * - 1
     - the first 1.6 RTL, with the configuration's acknowledge in the hclk
       handshake reset
     - +0.502 / +0.107 ns
     - 6
     - dropped: a dsp_clk stop between taking and loading an update could
       then apply a mix, which reading the RTL showed
   * - 2
     - the configuration's acknowledge kept (d4114a5)
     - +0.558 / +0.043 ns
     - 24
     - dropped: sign-off's gate simulation, which starts the register port's
       response flops from random values, saw ``ahb_readyout`` low at one
       falling hclk edge of 24 in reset, and its slew 5 pins over
   * - 3
     - the held-transfer flag cleared by a high ``ahb_ready`` in the first
       cycle of an ERROR response (3be5dbb)
     - +0.445 / +0.091 ns
     - 14
     - gate simulation passes; slew 5 pins over 0.75 ns, worst 0.857 ns
   * - 4
     - slew repair with a 20% margin after the timing repairs (39c3e5f)
     - +0.450 / +0.090 ns
     - 14
     - slew 3 pins over, worst 0.832 ns
   * - 5
     - wires also cut at 1,000 um (f0ec1e6)
     - +0.447 / +0.060 ns
     - 14
     - 18 buffers, none on the failing nets; slew 4 pins over
   * - 6
     - wires cut at 400 um
     - -2.752 / +0.091 ns
     - 14
     - 1,978 buffers; dropped
   * - 7
     - the slew repair in a second round, on the global routes of the nets
       that the timing repairs made
     - +0.452 / +0.090 ns
     - 1,021 after the round's incremental route
     - slew and slack pass in sign-off; the overflow left by the incremental
       route
   * - final
     - as 7, with every net routed again after the round (575599a)
     - +0.444 / +0.086 ns
     - 14 before the round, 201 after it
     - released: slew and slack pass in sign-off (setup +0.526 ns, hold
       +0.098 ns)

The pins over the slew limit in layouts 2 to 5 sat on nets that the setup
repair's inverters drive across the CE array's first column channel, for
example ``net410`` from ``rebuffer410`` (``inv_8``) to ``_078081_/A1``. Their
pins span 480 um, but the channel is full, so the route is 1.7 mm long. The
first round of repairs estimates such a net from its placement, and the
timing repairs make it after the slew repair has run, so the flow saw no
fault. A fixed cut length either missed them (1,000 um) or buffered 1,767
nets and broke setup (400 um). The second round estimates each net from its
global route, which holds the detour, and inserts 74 buffers in 46 nets.

Its price is the global-route overflow. The first route of the final layout
ends 14 tracks over its adjusted capacity. After the second round, routing
every net again ends 201 tracks over on 200 edges, 173 of the 199 cells of
the congestion report lying in that channel (x from 690 to 800 um, y from
1,000 to 1,700 um). Every such edge has free tracks, and the detailed router
ends with no violation and no antenna over a rule.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Clean clone of
     - Verdict
   * - ``make signoff-1v6 SIGNOFF_RECORD=1``: the 1.6 layout from the RTL,
       its hand-off views with the abstract check, its sign-off configuration
       in full, the clock, abutment and floorplan checks with the floorplan's
       bad case, the reset checks on the RTL and the final netlist, scan
       shift, the proof of the final netlist with its bad case, the gating
       check with its bad case, the spare report with its bad cases, the
       stop record, the converter link bench with its bad case, the new runs
       on the 1.5 RTL and the ``CLIP_COUNT`` proof with its bad cases
     - 1e6f438
     - ``signoff-1v6: 2 parts failed``. The whole run of the configuration
       was killed by the kernel for want of memory after 22 minutes, with a
       CI dry run beside it, and had passed its first 24 checks. The gating
       check's bad case stopped in its layout script (fixed in 82331b3).
       Every other part passed: abstract, clocks, abutments, floorplan and
       its bad case, reset on RTL and netlist (8 outputs, 8 seeds), scan
       shift (16 chains, 13,686 flops), equivalence and its bad case, gating
       (20 pins), spare report (OPEN on bit 31, listed) and its bad cases,
       stop record, converter link bench and its bad case, the new runs on
       the 1.5 RTL and the count proof with its bad cases. About 70 minutes
   * - the two failed parts again, ``make signoff-repair check-gating-repair
       check-gating-repair-bad SPARE_HOLD=1 SIGNOFF_RECORD=1``, in the same
       clone brought to 82331b3, whose files differ from 1e6f438 only in the
       bad layout's script and in records
     - 82331b3
     - ``SIGNOFF PASS kenora_ec-repair: 30 passed; not applicable: frozen,
       levels, faults, record`` in 55 minutes, run with ``--record``, whose
       figures are the rows of ``kenora_ec-repair`` in ``runs/signoff.csv``.
       The gating check passed (20 pins pulse only with an access), and its
       bad case rejected the layout with the read gate of CE macro 4 enabled
       for good (1 of 20 pins). 68 minutes in all
   * - ``signoff lock``
     - working tree
     - ``LOCK PASS``
   * - ``.ci/run`` with an empty HOME
     - 1e6f438
     - 11 steps passed and none failed in 41 minutes, the two sequences side
       by side with a whole sign-off run beside them; stopped in
       ``ci-repair-signoff`` to give that run memory after it had been killed
       once. ``ci-repair-report`` and ``ci-repair-gating`` were not reached;
       their targets ran in ``make signoff-1v6`` above, and
       ``ci-repair-signoff`` passed in a dry run of e266077 (1,491 s)

Figures
-------

From the whole run of the configuration in the clone (SRAM figures are
estimates), against release 1.5 (``runs/release_1.5.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - Worst setup, ss
     - +0.331 ns (``clip_count_q[30]``)
     - +0.526 ns (func, lane product)
   * - Worst hold, ff
     - +0.088 ns
     - +0.098 ns (scan input into the CE unit)
   * - Recovery (ss) / removal (ff)
     - +1.827 / +0.090 ns
     - +0.699 / +0.105 ns
   * - dsp_clk insertion / skew at ss (project check)
     - 3.345 / 0.433 ns
     - 3.693 / 0.401 ns
   * - IR drop
     - 0.92% (16.6 mV)
     - 0.92% (16.5 mV)
   * - Power: clock, sequential, combinational, macro, all
     - 31.95, 52.74, 46.95, 53.46, 185.10 mW
     - 33.60, 53.04, 48.91, 53.46, 189.03 mW
   * - Logic cells / utilization (sign-off)
     - the cells of 1.4 / 70.6%
     - 85,129 / 69.6%
   * - Wire length
     - 4,403,110 um
     - 4,513,392 um
   * - DRC, LVS, antennas, router, slew
     - clean; slew 20 pins over (open)
     - clean; slew met
   * - Bench lines / branches, mutants
     - 99.2% / 98.4%, all killed
     - 99.0% / 98.1%, all killed; the bench takes 65 s

Project checks of the 1.6 layout, from ``make signoff-1v6``: dsp_clk skew
and insertion at ss 0.401 / 3.693 ns, cnv_clk 0.032 / 1.125 ns, hclk 0.033 /
0.906 ns (``make check-clocks-repair``); utilization by the floorplan check's
measure 68.8% with every pin on its edge; scan shift through 16 chains of
13,686 flops; every control output known after reset in 8 seeds on the RTL
and the final netlist; each SRAM clock pin pulsing only with an access; and
the stop record of ``runs/stops_1v6.rst`` (worst acknowledge 11 dsp_clk and 3
cnv_clk cycles, worst return to service 37 and 12).

Sign-off limits
---------------

The locked limits now plan 85,000 cells, so the size check bounds the
synthesized cells at 127,500 (1.5 times the plan). ``signoff lock`` passes
with the new file (``LOCK PASS``, 0 of 9 locked files missing or changed).
The size check of release 1.5 with it, ``signoff run
signoff/kenora_ec_eco2.toml --only size``, passes: 85,821 cells of the 1.5
synthesis, buffers and ties aside, against at most 127,500 (1.01 times the
plan). Release 1.6 passes it with 85,129 logic cells of its synthesis (85,716 cells with buffers and ties), 1.00 times the plan.

What stays open
---------------

* Global routing ends 201 tracks over the adjusted capacity after the second
  slew repair, against 14 before it and a plan of none (see Layouts).
* The spare report of the 1.6 layout finds no spare for bit 31 of the
  ``CLIP_COUNT`` clear with both legs within the slew limit (73.1 fF on the
  first leg against 21.3 fF). ``make spare-report-repair`` ends OPEN on it,
  and ``signoff/pending`` lists it.
* No ``--release`` run of the configuration was made for 1.6.
* A cnv reset asserted inside the capture window of the rising edge that
  ends a cycle in service can count that cycle although ``dac_valid`` fell
  before the edge, so a converter that ignores the DAC interface from the
  assertion loses that sample. Release 1.5 had the same window. The
  interface document says so.
* At an hclk reset's assertion, a glitch of the holding registers' load
  enable over the skew between the clears and sets of that reset could load
  the holding registers in the dsp_clk cycle in which the dsp side takes an
  update. The register port sends the whole configuration again after the
  reset. No test covers this window.
* An AHB transfer sampled more than two hclk edges before the internal
  release ends in the reset with an OKAY, read data 0 and no write, by the
  rule that returns the port to idle after three edges with ``ahb_ready``
  low, which clears a start-up value. The interface document says so.
* The converter link bench places its values at one edge of each scenario
  and at one clock phase, places FIFO words and the head as whole words, and
  takes its lists of flops from the RTL by hand. On 1.6 the dsp side's
  pointer copy after a dsp reset hides a wrong transmit write pointer, which
  a deliberately wrong value showed.
* The bench's every-run check that ``READ_PENDING`` never reads 1 again
  without a ``READ_SELECT`` write depends on the clock phase, because the
  late acknowledge of release 1.5 lasts one dsp_clk cycle. The sweep of the
  aborts run catches the effects of that fault in every run.
* ``rd_word_q`` takes every answer of the echo core, also to an aborted
  read. That is safe because the answer comes at least one dsp_clk edge
  before a new read can load its index. A deeper read pipeline in the core
  would break this without a test failing.
* The bench takes 65 s in sign-off's simulator, over the 40 s at which
  sign-off notes that gate simulation and mutants slow down.
* ``equiv-bad-datapath`` stays pending, as in every release.
