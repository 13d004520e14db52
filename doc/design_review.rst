Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Findings R1 to R16 came from that
review. Findings R17 to R21 came from a second reading of the plan against the
requirements, R22 and R23 from the plan of release 1.2, R24 to R28 from
the plan of release 1.3, R29 to R34 from the plan of release 1.4, R35
to R38 from the plan of release 1.5, R39 to R41 from three faults of the
release 1.5 RTL that release 1.6 repairs, R42 from a fault of the release
1.6 RTL that release 1.7 repairs, and R43 from a fault of the release 1.7
RTL that release 1.8 repairs. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Every test named has
run and passed on the design as it stands, except where the row says
otherwise. The checks of rows R35 to R38 ran on release 1.5, whose metal-only
change is not part of the build since release 1.6; they run at commit
bd8f189.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a gap, y(g) to y(g+2) had been computed from history before the
       gap and the delay line still held old samples, so the first residuals
       after each restart differed from a model in which older history is
       zero.
     - high
     - The echo core reads the gap flag at the FIFO head one cycle before the
       pop, clears the delay line and its sign bits, and zeroes y(g) to
       y(g+3).
     - bench runs ``stops`` and ``resets``, bit-exact after every restart
   * - R2
     - With a one-bit sign, masked history read as +1, so every tap drifted by
       e >> step for D pairs after each gap.
     - medium
     - Three-valued sign. A zero sample, masked history included, leaves its
       tap unchanged.
     - bench run ``stops``: a restart under a constant ADC offset with a
       stream of zeros, taps read inside and after the hold and compared with
       the model
   * - R3
     - The loop table registered the error copies and updated the taps in the
       same cycle, which cannot be built, and left the sign index one off
       between RTL and model.
     - medium
     - e(m) registered at the end of the pop cycle, shifted and replicated at
       the end of the next, taps updated at the end of the third with the
       sign at position k + 3. y(m+4) is the first estimate with e(m).
     - bit-exact model comparison in every bench run, loop-delay case in run
       ``config``
   * - R4
     - ADSL2+ with L_CE = 32 and a window of 64 read overlap samples from
       locations never written.
     - medium
     - beta <= L_CE <= 2N. An illegal write is ignored and sets
       ``FRAMING_ILLEGAL``.
     - bench run ``config``, illegal framing writes
   * - R5
     - The suffix copy was read as beta words, so at 17a with a window of 256
       it overwrote samples of the next symbol.
     - low
     - The copy is beta samples, beta/2 words.
     - bench run ``workload``, 17a with a window of 256 and a modulator that
       runs ahead
   * - R6
     - Changing the window or symbol length under traffic moved the next base,
       and step and delay changes took effect at a pair that a model could
       not predict.
     - high
     - Framing can be written only while the path is disabled and drained.
       Step, delay and adaptation take effect at a pair whose index is
       latched in ``APPLY_PAIR``. A delay change acts as a gap.
     - bench run ``config``
   * - R7
     - An hclk reset while dsp_clk was stopped with its acknowledge high let
       the next request complete against the stale acknowledge.
     - high
     - After its reset the register port raises no request until it sees the
       acknowledge low, and shows ``CONFIG_PENDING`` meanwhile. The holding
       registers have no reset.
     - bench run ``resets``: hclk reset with an echo update and a tap read
       outstanding, with dsp_clk stopped and running, and swept across an
       update and a read
   * - R8
     - A cnv reset cleared the dsp-side FIFO pointers while the echo core
       popped, and a dsp reset could send a DAC sample twice.
     - high
     - Each FIFO side is reset only by its own domain. Pointers are cleared
       only while both domains are in reset. A reset crosses as a status bit
       that takes the link out of service.
     - bench run ``resets``, each reset at its minimum length in each cycle
       of a crossing transfer
   * - R9
     - A dsp reset in mid-symbol, or an early or late ``tx_last``, left the
       writer off its framing for every later symbol.
     - medium
     - The writer frames on ``tx_last``. A mismatched or interrupted symbol
       is discarded and counted.
     - bench runs ``config`` and ``resets``
   * - R10
     - The release tree was cleared by the raw reset, so many reset pins had an
       unsynchronized release that could be timed only with an exception.
     - high
     - Tree flops are cleared by the synchronizer output, so every reset pin
       but the synchronizer's releases on a dsp_clk edge.
     - sign-off slack (recovery and removal, both corners) and constrained,
       with no reset exception in the SDC
   * - R11
     - met4 straps over the SRAMs would short to the macros' own met4.
     - medium
     - met4 straps stop at each macro's halo. met5 crosses the macros.
     - sign-off grid, routing and LVS
   * - R12
     - A stock dsp_clk tree from the south-centre pin reaches 3.0 to 3.8 ns of
       the 4.0 ns insertion limit.
     - medium
     - A designed met4 trunk to the register centroid with repeaters at most
       700 um apart.
     - ``make check-clocks`` at every corner and mode. It fails: dsp_clk
       insertion is 4.649 ns at the slow corner, listed as open
   * - R13
     - Capturing SRAM read data 150 um from the pin loads ``dout`` beyond its
       27.6 fF limit.
     - medium
     - Each ``dout`` bit is captured or buffered within 100 um of routed wire.
     - sign-off ``electrical``, and ``make check-floorplan``, which finds no
       ``dout`` load over 100 um
   * - R14
     - Falling-edge ADC flops inside a rising-edge chain make the chain shift
       one bit short.
     - medium
     - The falling-edge flops stand at the head of the cnv_clk chain.
     - ``make scan-shift`` on the final netlist, with the 14 falling-edge
       flops at the head of chain 14
   * - R15
     - The dsp stop acknowledge runs through two synchronizers each way and
       reaches 16.0 cycles with one extra cycle in each, so any added register
       breaks the limit.
     - medium
     - The path holds only the synchronizers and one register in each
       direction.
     - bench run ``stops``, acknowledge assertion with random clock phases
   * - R16
     - The unit table added up to 86,000 cells, not 85,000.
     - low
     - Corrected to 70,000 in lanes and 15,000 elsewhere.
     - cell count at the first synthesis, in the run record on LANES
   * - R17
     - A cnv reset while dsp_clk was stopped with pairs queued made the
       writer copy the read pointer, moving the write pointer back while the
       dsp synchronizer still showed the old value. The core then popped
       stale pairs and updated every tap from them.
     - high
     - A cnv reset alone moves no FIFO pointer. Queued pairs are processed
       and queued transmit samples are sent. Only the dsp side discards, on
       its own reset, after it sees the cnv domain out of reset.
     - bench run ``resets``, review case 1
   * - R18
     - An hclk reset under a running transmit path sent the default framing
       to the dsp domain, which changed 2N under buffered symbols.
     - high
     - ``TX_ENABLE`` defaults to 0. The dsp domain loads framing only when
       the path is disabled and drained, and keeps the path disabled until
       then.
     - bench run ``adsl``, review case 2
   * - R19
     - An AHB address phase in the first hclk cycle after ``hrst_n`` rose was
       lost, because the register port was still held by its synchronizer.
     - medium
     - The address phase is captured in flops that the reset does not hold,
       ``ahb_readyout`` stays low while the internal reset holds, and the
       transfer completes after release.
     - bench run ``resets``, review case 3
   * - R20
     - After a short gap the estimate left out echo of samples sent before
       the gap, so the update moved converged taps by a wrong error.
     - medium
     - Tap updates are held for D + 3 x LANES pairs after every gap, in the
       RTL and in the reference model.
     - bench run ``stops``, review case 4
   * - R21
     - A disabled path could never send its last suffix, and three samples
       left in the transmit FIFO could never start service, so no framing
       change was possible without a dsp reset.
     - medium
     - At the end of a run the suffix is sent with the falling window alone,
       and service may begin with fewer than four samples while the path is
       disabled.
     - bench run ``config``, review case 5
   * - R22
     - The plan counted about one CE write a word, but the writer writes each
       sample with a half-word mask. On the 17a workload the SRAM ports see
       3.46 gated pulses a converter cycle (0.94 CE writes, 0.51 CE reads and
       2 history accesses), so SRAM gating alone leaves 3.4 mW of SRAM clock
       power and about 200.4 mW in all, with a 4 mW spread between two layouts
       of one RTL.
     - medium
     - Release 1.2 also gates the lane delay line, 1,794 flops loaded once in
       three cycles, behind two gates a lane. The SRAM clock pins spend
       3.46 mW, and the sequential and combinational groups 9.8 mW less than
       in release 1.1.
     - sign-off ``power`` of the 1.2 layout by group and by unit against 1.1,
       in the whole run of ``signoff/kenora_ec_lp.toml``
       (``runs/power_1v2.rst``)
   * - R23
     - With a gate enable stuck high, the SRAM is clocked with ``csb`` high,
       no port changes and every bench run passes. Its only sign is about
       2.9 mW.
     - low
     - ``make check-gating`` compares the pulses at each SRAM clock pin in the
       workload activity with the accesses of that port.
     - ``make check-gating`` and its bad case ``make check-gating-bad`` (one
       read gate's enable tied high), in CI and ``make signoff-1v2``
   * - R24
     - With a 2,762 um die the release floorplan script puts the history
       SRAM at x = 2,058.7 um, west of the array's edge plus its channel
       (2,270.3 um), and stops because the east strip is too narrow. No
       setting moves it to the south strip, the floorplan check passes the
       history SRAM only in the east strip, and editing the shared scripts
       would change the rebuilds of releases 1.0 and 1.1.
     - high
     - The 1.3 floorplan, placement and tree are scripts and settings of
       their own (``flow/compact/``), selected by ``RELEASE_COMPACT`` as the
       1.2 tree is by ``RELEASE_LP``. The floorplan check takes the 1.3
       outline, utilization and history place by argument.
     - ``make layout`` and ``make eco-layout`` rebuild the released DEFs byte
       for byte; ``make check-floorplan-compact`` and its bad case
       ``make check-floorplan-compact-bad`` (the history SRAM moved into the
       pass), in CI and ``make signoff-1v3``
   * - R25
     - The south strip is 613 um. With its bottom channel the history SRAM's
       top is near y = 498 um, leaving a 197 um band to the array that the
       release rule (gaps under 200 um) blocks for placement over at least
       600 um, with the read port's pins facing it. The cells then fill about
       half of the placeable area, above the release density of 0.45.
     - high
     - Release 1.3 blocks gaps up to 100 um between SRAMs. The band is a
       60 um channel along the array's south edge and 137.56 um of
       placeable rows. The history SRAM stands in R0 with its read port on
       its top and east edges, facing the band and the lanes. The placement
       density is 0.60.
     - the 1.3 placement and global route (``runs/area_1v3.rst``) and the
       wire table (``make wire-table-compact``, ``runs/wire_table_1v3.rst``)
   * - R26
     - At 55% the 1.3 core less the keep-out holds 3.03 mm2, and the macros
       alone take 2.85 mm2, so the outline cannot be a 55% floorplan, and the
       floorplan check holds utilization within 1.5 points of its setting.
     - medium
     - No fix to the goal. Release 1.3 is a derivative outline at a higher
       utilization, with a die goal of 5,870,000 um2. 55% stays the starting
       figure of the released outline that 1.0 to 1.2 keep, and the check
       takes each release's figure by argument.
     - ``make check-floorplan-compact`` on the 1.3 layout; sign-off
       ``goals`` (``die_area_um2``) in the whole run of
       ``signoff/kenora_ec_compact.toml``
   * - R27
     - The 9 tracks of 1.2 overflow sit at the junction of the first row
       channel and the first column channel. A plan that keeps the same
       array, channels, RTL and gate places while asking for no overflow
       meets the same demand with the same capacity.
     - medium
     - The wire table sizes every channel and pass, the array's own
       included. It showed the array's east edge full, so the 1.3 placement
       keeps a 70 um channel there. Wider array channels moved the overflow
       elsewhere and were dropped. The 1.3 global route ends with 6 tracks
       of overflow, not none. Three floorplans missed it, and most of what
       is left sits in the routing cells that the array's south-east macro
       partly covers. It is listed as open, and detailed routing is clean.
     - global-route overflow of the 1.3 layout, by floorplan
       (``runs/area_1v3.rst``)
   * - R28
     - The 1.3 tree's tap falls near y = 635 um, so the trunk is about
       640 um, under the 700 um repeater spacing. The release script makes
       one segment, adds a second for polarity and places repeater 1 at
       640 - 700 = -60 um, below the die.
     - low
     - On the 1.3 tree the repeaters share a trunk shorter than their
       spacings evenly, at 322 and 643 um. The 1.0 and 1.2 trees are
       unchanged.
     - the clock tree log of the 1.3 layout; ``make check-clocks-compact``
   * - R29
     - A spare scan flop (``sdfrtp``) off the chains fails the scan-shift
       check with 60 scan flops on no chain, and the floorplan check, on
       every build. Inserted before the stitch, it stops the stitch, since
       its clock traces to a tie cell.
     - high
     - Spare flops are plain ``dfrtp_1`` with reset and no scan pin, placed
       after the scan replacement, so neither the stitch nor the checks count
       them. Their clock is tied low and their reset high. A first layout
       left the clock pins open, because the island script tied only pins of
       signal type, and sign-off's structure check found 50 undriven clock
       pins; every pin but the supplies is now tied.
     - ``make scan-shift-spare`` (16 chains, 13,685 flops) and ``make
       check-floorplan-spare`` on the 1.4 layout; the spare report's rules;
       sign-off ``structure`` in the whole 1.4 run
   * - R30
     - Reach was set by timing, which allows about 1 mm of wire, but the
       0.75 ns slew limit binds first: at ss a drive-1 XOR or AOI reaches it
       at about 20 fF (about 100 um), an AND2 at about 48 fF (about 270 um),
       and an ``ID`` OR stage 200 um from ``rdata_q[8]`` adds 1.2 to 1.55 ns
       to an hclk path with +0.72 ns.
     - high
     - The specification gives each kind's reach from the slew limit and the
       maximum capacitance at ss (the slew binds first for every kind),
       drive-2 and drive-4 spares are added, and the spare report measures
       reach as load and slew. An ``or2`` falls in about 0.8 ns at ss
       whatever its load, so the ``ID`` edit is an inverter and a ``nand2``,
       and five region islands inside the ``ahb_regs`` region put them within
       75 um of the read data flops.
     - the spare report and its bad case on the 1.4 layout (the ``ID`` pair
       adds 0.72 ns against +1.24 ns of slack at sign-off); the sign-off
       ``slack`` and electrical checks of the later metal-only change, not
       yet made
   * - R31
     - The ``CLIP_COUNT`` clear takes 35 to 55 gates, a 30-cell island has
       about 3 AND2 and 1 mux, and only about 5 islands at a 200 um pitch are
       within reach of the ``dsp_regs`` region. Counting from a synthesis of
       the change copies the whole cone (364 gates for one word in 1.1).
     - high
     - Each case is counted by hand in the islands' kinds (the clear is 52
       gates, 41 of them ``and2``). Five clusters of 12 ``and2`` each stand
       beside the ``dsp_regs`` region.
     - the spare report's case table on the 1.4 layout: 79 ``and2`` within
       reach of the region, every counter bit matched to its own ``and2``
   * - R32
     - The plan said 1.4 differs from 1.3 only by what the spares displace,
       but placement, the tree, repair and routing all run again, and the
       1.3 record shows 2 to 14 tracks and 0.5 ns of setup moving with small
       changes. Islands added after global placement are not seen by the
       placer's density.
     - medium
     - The islands are placed and fixed before global placement, and 1.4 is
       judged on its own run. Islands beside a region's edge, or two grid
       rows closed up in the band, overflowed the global route, so islands
       keep 40 um from the regions and 120 um from each other.
     - the 1.4 global route (5 tracks, all in the 1.3 hot spots) and the
       whole 1.4 sign-off run against 1.3 (``runs/spare_1v4.rst``)
   * - R33
     - Repairing a later change's antennas by the router's layer changes is
       contradicted by release 1.1, where the router fixed 24 violations with
       25 bridges and one new gate, and the project's ECO hook adds diodes.
       The base-layer check rejects both.
     - medium
     - Every island holds two antenna diodes and one tie cell, listed in the
       spare list, and the integration notes tell the later change to turn
       the router's cell insertion and diode repair off.
     - the spare list and the spare report's island rules; the later
       change's frozen base layers, not yet made
   * - R34
     - A hold fix at any flop fails for the 288 CE capture flops in the SRAM
       load strips, which are exclusive regions inside the array's channels,
       about 960 um from the nearest allowed island for rows 0 and 1.
     - medium
     - Two strip islands of delay cells and buffers stand inside each load
       strip, at its quarter points. A delay cell may also drive a buffer of
       its own island, for the few flops that stand in the array's channels.
     - the spare report's hold case at every flop of the 1.4 layout
   * - R35
     - An ``and2`` in series on a counter bit makes the bit's old ``D``
       driver drive out to the island. Drive-1 ``xor2``, ``xnor2``,
       ``a21oi``, ``o21ai`` and ``nor2`` drivers reach 20 to 25 fF at the
       0.75 ns slew limit, less than the nearest ``and2`` of a flop in the
       middle of the ``dsp_regs`` region, and the spare report checked only
       the spare's own leg. Reused nets that gain a branch share the risk.
     - high
     - The spare report's clear case checks both legs by the old driver's
       kind, with the old net rerouted to the spare, and on the 1.5 layout
       every net of the edit with sign-off's parasitics. In release 1.5 bit
       14 is cut one gate further up and bit 30 takes a strip buffer on its
       first leg. With sign-off's parasitics the first legs of ten bits still
       reach 0.78 to 0.92 ns, which three other edits did not mend, so they
       stand in signoff/pending (not closed).
     - ``make spare-report`` (1.4 layout, with bits 14 and 30 given as
       carried), its bad cases ``spare-report-legs-bad`` and
       ``spare-report-edit-bad``, ``make spare-report-eco2`` (open) and
       sign-off's electrical check (open) of the 1.5 layout in ``make
       signoff-1v5``
   * - R36
     - The ``ID`` edit lengthens the ``ahb_wdata`` to ``rdata_q[8]`` path,
       so the 1.4 timing models would be optimistic on that input's setup
       arc.
     - medium
     - Release 1.5 builds its timing models again from its own layout. Its
       abstract and constraints equal those of 1.4, and the integration
       notes name the arcs that moved.
     - the 1.5 ``[[rebuilt]]`` views in ``make signoff-1v5`` and ``make
       eco2-paths``
   * - R37
     - The [frozen] start and the mask comparison both come from a rebuild
       of 1.4. A tool change that moved one cell in the rebuild would let
       every 1.5 check pass against a base that was never released.
     - medium
     - The 1.5 layout stage first compares the rebuilt 1.4 final DEF and
       netlist with the checksums in the 1.4 release record and stops on a
       mismatch.
     - ``make eco2-start-check`` in the 1.5 stage, and its bad case ``make
       eco2-start-check-bad`` on a copy with one cell moved by a site
   * - R38
     - Release 1.4 set dont_touch on every spare, diode and tie net, so the
       first disconnect of a spare input would stop.
     - low
     - The edit clears dont_touch on the spares it uses and their tie nets
       before it moves any pin. No diode was taken, since no new net broke an
       antenna rule.
     - the 1.5 edit stage, whose log lists each cleared instance and net
   * - R39
     - An hclk reset while dsp_clk is stopped left the dsp side holding an
       aborted read. When the clock returned the dsp side answered it, and
       the register port took that answer as the answer of the next read,
       so ``READ_DATA`` gave the word of another index. A configuration
       request still in the dsp side's synchronizer could complete the same
       way against the next update.
     - high
     - ``hrst_n`` reaches the dsp side through a reset synchronizer of its
       own, which clears both request synchronizers and the read's
       acknowledge, busy and start flags at once. The configuration loads
       follow a registered apply pulse, and ``RESIDUAL_PEAK`` and
       ``CLIP_COUNT`` restart on the echo core's answer, so the assertion
       cannot cut either in half.
     - the aborts run of the bench, and ``make repair-before``, which shows
       it failing on the release 1.5 RTL
   * - R40
     - A cnv or dsp reset asserted inside the capture window of a converter
       FIFO update could leave the binary and Gray copies of a pointer
       disagreeing, or publish a half-written FIFO word, so the link stalled
       or lost and repeated samples until both domains were reset.
     - high
     - Each pointer is one Gray register. FIFO words are written into the
       free slot from registers that no reset clears and are published only
       by the pointer step. A transmit push is staged one edge behind a flag
       that the dsp reset clears.
     - ``make repair-split`` (the converter link bench, every settled value
       of each flop the assertion reaches) and its bad case ``make
       repair-split-bad`` on the release 1.5 RTL
   * - R41
     - ``ahb_readyout`` was low through every hclk reset, against the rule
       of the AMBA AHB-Lite protocol specification (Clock and reset) that a
       slave keeps HREADYOUT high in reset, and an IDLE or BUSY in the first
       cycle after the reset got a wait state.
     - medium
     - A flag in the response flops marks a transfer held in its data phase,
       and ``ahb_readyout`` is low in reset for that transfer alone.
     - the readyout cases of the regs run and the every-run check of
       ``ahb_readyout`` in reset, and ``make repair-before``
   * - R42
     - An hclk reset asserted while the dsp side took a configuration update
       could reload the holding registers under it. The reset clears
       ``cfg_req_q`` and sets ``cfg_ack_sync`` and ``dirty_q`` each at its
       own moment, so the load enable could be high over that skew, and the
       dsp side then applied a mix of the update and the defaults, such as
       ``DELAY`` 4, for up to 7 pairs. A second ``READ_SELECT`` write at the
       reset could reload the read index of a pending read the same way.
     - high
     - Both enables also need a copy of the request's inverse that the reset
       clears, ``cfg_idle_q`` and ``rd_idle_q``. It is 0 through a whole
       request and through the reset, so no order of the clears and sets
       can raise an enable while a request is outstanding.
     - ``make hold-split`` (the register crossing bench, every settled value
       of each flop the assertion reaches that feeds an enable) and its bad
       case ``make hold-split-bad`` on the release 1.6 RTL
   * - R43
     - A ``DSP_STOP`` set again within about 80 ns of the write that cleared
       ``DSP_STOP`` or ``CNV_STOP`` was acknowledged on the link's report of
       the earlier stop, which reached the dsp side after the cnv side had
       seen both the request and its acknowledge low. The link then ran a
       converter cycle in service with ``dsp_stop_ack`` high, also after
       dsp_clk had been stopped under it.
     - high
     - The cnv side reports each stop as a round of a Gray count and serves
       only at a count that the dsp side has released, which the dsp side
       does only while neither its request nor its acknowledge is up. An
       open round holds the link out of service, so the acknowledge can rise
       on any open round.
     - the restop run of the bench and the converter link stop bench (``make
       ack-stops``), and ``make ack-before`` and ``make ack-stops-bad`` on the
       release 1.7 RTL
