Global routing congestion
=========================

The first global route after the clock tree overflowed by 4,841 tracks
against the adjusted capacity (met1 0.45, met2 0.35, met3 and met4 0.1)::

    [INFO GRT-9011] Tightest area (1545.6, 1186.8) (1573.2, 1214.4) um:
                    151% of what detailed routing can fill

The congestion map (``reports/5_1_congestion.png``) showed three places: the
crossing of two channels inside the CE array, the lower horizontal channel
of the array, and the corner where the array meets the history SRAM. The
tightest area was the trunk's tap. The middle of the sinks' extent fell in a
channel of the array, so the root of the tree and its first levels crowded
there.

Fixes
-----

``cts.tcl`` moves the tap south until it clears every SRAM and its channel,
which put it just below the array at (1538, 842) um.

``place_global.tcl`` puts soft blockages over the gaps between facing SRAMs,
up to ``PLACE_BLOCKED_GAP`` (200 um) wide, before global placement. Gaps
above and below an SRAM leave out the 15 um load strips, since a first try
that covered them stopped the placer::

    [ERROR GPL-0303] Region u_ce_unit.g_macro\[3\].u_sram.u_macro_top has no
                     free row area for its instances.

The layer adjustments stay in ``route_global.tcl``, so the placer does not
read them.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Tightest area
     - dsp_clk setup after repair (ns)
   * - tap in an array channel
     - 4,841
     - 151 %
     - \-0.21
   * - tap below the array
     - 2,694
     - 138 %
     - 0.37
   * - and soft blockages between SRAMs
     - 435
     - 115 %
     - 0.38

The last run's overflow lay almost all in the pass between the array and the
history SRAM, about 60 um wide, through which every wire between the lanes
south of the array and those east of it runs. ``flow_try2_route`` widens it.
The netlist changed between these runs (76,221 to 76,992 cells), because the
RTL was being edited at the same time.
