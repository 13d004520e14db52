# Kenora-EC

Kenora-EC is the transmit front end and echo canceller of a VDSL2/ADSL2+
customer-premises modem. It adds the cyclic extension and raised-cosine window
to each DMT symbol, interpolates by 16 for ADSL2+, sends one sample per
converter cycle to the DAC, and subtracts an adaptive echo estimate from each
ADC sample. It is one flat level, `kenora_ec`, in sky130hd with ten
512 x 32 SRAMs, 46 echo lanes (138 taps) and three asynchronous clocks
(dsp_clk 105.984 MHz, cnv_clk 35.328 MHz, hclk 75 MHz).

![Placed kenora_ec, release 1.8](doc/layout_1v8.png)

The placed release 1.8 design: the 3 x 3 CE SRAM array in the north-west,
the history SRAM at the west end of the south strip, the echo lanes in the
band below the array, the south strip and the east strip, and the keep-out at
the south-east corner, with the spare islands drawn in yellow. The pictures
of the release 1.7, 1.6, 1.4 and 1.3 placements and of the release 1.0 placement, with
the history SRAM in the east strip, are [doc/layout_1v7.png](doc/layout_1v7.png), [doc/layout_1v6.png](doc/layout_1v6.png), [doc/layout_1v4.png](doc/layout_1v4.png),
[doc/layout_1v3.png](doc/layout_1v3.png) and [doc/layout.png](doc/layout.png).

## Status

This is release 1.8, commit bb29057. It is a new layout of the release 1.7
function with one RTL repair. The converter link now reports its stops to the
dsp side as rounds of a two-bit Gray count and serves only at a round that the
dsp side has released, and `dsp_stop_ack` rises only while a round is open.
The dsp side releases only while neither `DSP_STOP` nor `dsp_stop_ack` is up,
so a round that the cnv side began for an earlier stop now holds the link out
of service until the present request is cleared. In release 1.7 a `DSP_STOP`
set again within about 80 ns of the write that cleared `DSP_STOP` or
`CNV_STOP` was acknowledged on the link's report of the earlier stop, and the
link then served a converter cycle with `dsp_stop_ack` high, also after
dsp_clk had been stopped under it. The change is a patch in [ack/](ack/),
which `make ack-src` applies after those of release 1.7. The new tests are
the restop run of the bench, which sets `DSP_STOP` again 30 to 100 ns after a
clear, and the converter link stop bench of `make ack-stops`. `make
ack-before` and `make ack-stops-bad` show them failing on the release 1.7
RTL, the first in 40 of 116 rounds. `ID` still reads version 3, since the
change adds no feature. The layout is the release 1.6 flow on the 1.8 sources
(`make layout-ack`, 5 minutes on 8 threads), with every pin held at its 1.7
place and the clock leaves aimed at 0.18 ns of slew
([flow/ack/settings.mk](flow/ack/settings.mk)). Its sign-off configuration is
`signoff/kenora_ec_ack.toml` and its views are in `handoff/ack/`, with the
outline, supplies and pin shapes of release 1.7.
**Release 1.8 is signed off**: its configuration's whole run ended `SIGNOFF
PASS kenora_ec-ack: 30 passed; not applicable: frozen, levels, faults,
record`, and its `--release` run `SIGNOFF PASS kenora_ec-ack: 31 passed`, with setup met by +0.304 ns and hold by +0.067 ns.
Every project check passed but the spare report, which ends OPEN on one
listed case. It takes 184.4 mW (estimate), and its global route ends 23
tracks over against 15 for release 1.7. The repair, the tests, the layouts tried and the figures against 1.7 are
in [runs/release_1.8.rst](runs/release_1.8.rst).

Release 1.7, commit 71ca481, was a new layout of the release 1.6 function
with one RTL repair. The register port's holding registers and read index
load only while a flag that the hclk reset clears shows no request
outstanding (`cfg_idle_q`, `rd_idle_q`), so that an hclk reset's clears and
sets, landing each at its own moment, can no longer reload them while the dsp
side takes them. The change is a patch in [hold/](hold/), which release 1.8
keeps, and its test is the register crossing bench of `make hold-split`,
which fails on the release 1.6 RTL (`make hold-split-bad`). Its sign-off
configuration is `signoff/kenora_ec_hold.toml` and its views are in
`handoff/hold/`. Release 1.7 was signed off, with setup met by +0.498 ns and
hold by +0.090 ns, 185.8 mW (estimate) and 15 tracks of global-route
overflow ([runs/release_1.7.rst](runs/release_1.7.rst)). Its layout and `make
signoff-1v7` still run from this repository but are not part of CI since
release 1.8.

Release 1.6, commit 82331b3, was a new layout of the release 1.5 function
with three RTL repairs:

- An hclk reset now clears the dsp side's request synchronizers and read
  state at once, through a reset synchronizer of its own in dsp_clk, so a
  read that the reset aborts while dsp_clk is stopped is no longer answered
  into the next read, and a stale configuration request cannot complete
  against the next update. The configuration loads follow a registered apply
  pulse, and `RESIDUAL_PEAK` and `CLIP_COUNT` restart on the echo core's
  answer, so the reset's assertion cannot cut either in half.
- A cnv or dsp reset asserted inside the capture window of a converter FIFO
  update can no longer split a pointer or publish a half-written word: each
  pointer is one Gray register, the FIFO words are written into the free slot
  and published only by the pointer step, and a transmit push is staged one
  edge behind a flag that the dsp reset clears.
- `ahb_readyout` is high in reset, as the AMBA AHB-Lite protocol
  specification asks, except for a transfer held in its data phase until the
  internal release.

The changes are patches in [repair/](repair/), which `make repair-src`
applies after those of releases 1.1, 1.2 and 1.5, and which releases 1.7
and 1.8 keep. The new tests are the aborts run and the readyout cases of the regs
run of the bench, and the converter link bench of `make repair-split`. `make
repair-before` and `make repair-split-bad` show them failing on the release
1.5 RTL. Its layout (`make layout-repair`) has a second slew repair on the
global routes of the nets that the timing repairs made
([flow/repair/settings.mk](flow/repair/settings.mk)), which releases 1.7
and 1.8 keep. Its sign-off configuration is `signoff/kenora_ec_repair.toml` and its
views are in `handoff/repair/`. Release 1.6 was signed off, with setup met by
+0.526 ns and hold by +0.098 ns, 189.0 mW (estimate) and 201 tracks of
global-route overflow ([runs/release_1.6.rst](runs/release_1.6.rst)). Its
layout and `make signoff-1v6` still run from this repository but are not
part of CI since release 1.7.

The ECO of release 1.1 (`make eco-layout` and its checks, now
`eco_checks.mk`) and the metal-only change of release 1.5 (`eco2.mk` and the
files it includes, `flow/eco2/`, `eco2/edit.tsv`) are not part of the build
and CI since release 1.6, and releases 1.6 to 1.8 need neither. They stay
in the tree and run at commit bd8f189. Their RTL, model and bench patches
stay in the build, since releases 1.6 to 1.8 apply them.

Release 1.5, commit a8eb178, was the first metal-only change of
release 1.4: `CLIP_COUNT` (0x805) now restarts on each answered read, as
`RESIDUAL_PEAK` does, and `ID` reads version 3, so that software can tell 1.5
from 1.4. Every 1.4 cell keeps its place and every layer up to li1 its shapes.
46 spares of six islands take the change by the pin list
[eco2/edit.tsv](eco2/edit.tsv), which the specification's section "Release
1.5 metal-only change" derives, and only the 90 nets whose pins changed are
routed again, on met1 to met3 (sign-off counts 91 rerouted, with the old net
that the edit removes). At commit bd8f189, `make eco2-layout` runs the
change on the 1.4 layout that `make layout-spare` rebuilds, after checking
that layout against the checksums of the 1.4 release record, and `make
mask-check` shows that only mcon, met1 to met4 and their vias differ from
1.4. The RTL, model and bench
changes are patches in [eco2/](eco2/), which `make eco2-src` applies after
those of releases 1.1 and 1.2. Its sign-off configuration is
`signoff/kenora_ec_eco2.toml`, and its views are in `handoff/eco2/`, with
the abstract of 1.4, new timing models and the spare list marking the spares
used. **Release 1.5 is not signed off**: the first legs of ten counter bits,
whose drive-1 drivers now also drive a wire to an island, break the 0.75 ns
slew limit at the slow corner (0.78 to 0.92 ns, 20 pins), and three other
edits missed by more. They stand in `signoff/pending`, so its configuration
ends SIGNOFF OPEN, and its `--release` run, which allows nothing open, SIGNOFF
FAIL. Every other check passed, setup by +0.331 ns. The edit, the
layouts tried and the figures against 1.4 are in
[runs/eco2_1v5.rst](runs/eco2_1v5.rst), and the verdicts in
[runs/release_1.5.rst](runs/release_1.5.rst).

![Release 1.5 edit beside the configuration registers](runs/eco2_patch.png)

Release 1.4, commit 02d3dcf, is release 1.3 with 2,045 spare
cells in 103 islands, so that a change after the base masks can be made in
metal alone. The function, RTL, outline, pins and targets are those of
release 1.3, and the abstract has the footprint and pins of 1.3. The islands
are placed and fixed before global placement: a 200 um grid over the
standard-cell area, clusters of AND-rich islands beside the configuration
registers and the register port, five small islands inside the register
port's region and two in each SRAM load strip. Each holds a tie cell and two
antenna diodes. The plan is derived in the specification's section "Release
1.4 spare cells", and `make spare-report` checks on the final layout that
each likely change (a control bit's next state, a synchronous clear of
`CLIP_COUNT`, the `ID` version, a hold fix at any flop) finds its spares
within reach at the slow corner. The spares take 12,759 um2, 0.23 points of
utilization. The layout is the release flow with the settings of
[flow/spare/](flow/spare/) in its own folder (`make layout-spare`), and its
sign-off configuration is `signoff/kenora_ec_spare.toml`. The spare list is a
hand-off view in `handoff/spare/`, and the integration notes say how to use
it. The flow's and sign-off's timers were set side by side on the 1.4 layout:
they differ by the extraction alone, and the 1.4 flow repairs with margins
of 0.15 ns for setup and 0.12 ns for hold that follow from it. Release 1.4
takes 185.1 mW (estimate), as 1.3 does. The plan as built, the layouts tried, the figures against 1.3 and what
stays open are in [runs/spare_1v4.rst](runs/spare_1v4.rst), and the verdicts
and checksums in [runs/release_1.4.rst](runs/release_1.4.rst).

Release 1.3, commit 04bf9c8, is the release 1.2 function in a die
of 2,762.76 x 2,124.32 um (5,868,986 um2) against the goal of 5,870,000 um2,
20% smaller than the 7,332,581 um2 of releases 1.0 to 1.2, at 70.8%
utilization. Its RTL is that of release 1.2, made by `make lp-src`, with no
change. The history SRAM no longer fits in the narrower east strip and stands
at the west end of the south strip, below the CE array, which keeps its
place. The floorplan, global placement and clock tree are scripts and
settings of release 1.3 alone ([flow/compact/](flow/compact/)), selected by
`make layout-compact`, so that the earlier releases still build as released.
Its sign-off configuration is `signoff/kenora_ec_compact.toml`, with the same
locked limits and goals of `die_area_um2` at most 5,870,000 and `power_mw` at
most 200. It takes 185.1 mW (estimate) against 190.5 mW for release 1.2. The
floorplan is derived in the specification's section "Release 1.3 floorplan",
with a wire table of every channel and pass
([runs/wire_table_1v3.rst](runs/wire_table_1v3.rst)), and the layouts tried,
the figures against 1.2 and what stays open are in
[runs/area_1v3.rst](runs/area_1v3.rst). The verdicts and the hand-off views'
checksums are in [runs/release_1.3.rst](runs/release_1.3.rst). Its footprint
and pin positions differ from those of 1.0 to 1.2
([doc/integration.rst](doc/integration.rst)).

Release 1.2, commit 1a7a5ee, is a new full layout of the release
1.1 function that takes 190.5 mW on the 17a workload against 255.5 mW for
release 1.1 and the target of 200 mW (estimates, see below). A clock gate
stands in front of each SRAM port clock, enabled by the port's registered
select, and two gates on each lane's delay line stop the clock of its 1,794
flops in the two cycles of three when it does not shift. Every port keeps its
1.1 value in every cycle. The change is held as a patch,
[lp/rtl.patch](lp/rtl.patch), which `make lp-src` applies after the ECO's
patches to a copy in `build/lp/src`. That keeps the RTL of releases 1.0 and
1.1 in the tree as released, so both still build and sign off from this
repository, and it shows the power change on its own. The 1.2 layout is the
release flow run with [flow/lp/settings.mk](flow/lp/settings.mk) in its own
folder (`make layout-lp`), with the 1.0 outline, pins and macro places. Its
sign-off configuration is `signoff/kenora_ec_lp.toml`, with the same locked
limits and a goal of `power_mw` at most 200. The changes, their measured
savings and the attempts that were dropped are in
[runs/power_1v2.rst](runs/power_1v2.rst), and the verdicts, the hand-off views
with their checksums and what stays open in
[runs/release_1.2.rst](runs/release_1.2.rst).

Release 1.1, commit 0c3d9ee, adds the `RESIDUAL_PEAK` and `CLIP_COUNT` words
to the dsp read space and reads version 2 in `ID`
([doc/interface.rst](doc/interface.rst)). It is an ECO on the routed
database of release 1.0: the RTL, model and testbench changes are patches in
[eco/](eco/), and `make eco-layout` applies the layout change to the 1.0
database with every start cell held in place
([runs/release_1.1.rst](runs/release_1.1.rst), [runs/eco1.rst](runs/eco1.rst)).
Release 1.0 is commit 8079f86 ([runs/release_1.0.rst](runs/release_1.0.rst)).
The released RTL, constraints and flow are unchanged, so `make layout` still
rebuilds the 1.0 database and `make eco-layout` the 1.1 one, and their
configurations still sign them off. One make rule of the ECO layout had lost
its prerequisite in the 1.1 release commit, so `make signoff` from a clean
clone of it stopped at the ECO layout. Commit 1a7a5ee mends that rule, and
the floorplan takes a fixed outline for release 1.2 only; the 1.0 and 1.1
databases rebuild byte for byte.

The release 1.0 figures below come from `make signoff` run from a clean clone
of commit 98327f9, whose design and flow equal those of release 1.0, and the
release 1.1 figures from `make signoff` run from a clean clone of commit
c8d64c1. The release 1.2 figures come from `make signoff-1v2` run from a
clean clone of commit 1a7a5ee, which built the 1.2 layout and its hand-off
views and ran its sign-off configuration in full and the project's checks on
it. `make signoff` from a clean clone of commit 1a7a5ee rebuilt and signed off
releases 1.0 and 1.1 again. The release 1.3 figures come from `make
signoff-1v3` run from a clean clone of commit 04bf9c8, which built the 1.3
layout and its hand-off views and ran its sign-off configuration in full and
the project's checks on it. From clean clones of the same commit, `make
signoff-1v2` and `make signoff` rebuilt and signed off releases 1.2, 1.0 and
1.1 again, each with 0 parts failed, and their final layouts equal the
released ones byte for byte. The release 1.4 figures come from `make
signoff-1v4` run from a clean clone of commit 02d3dcf, which built the
1.4 layout and its hand-off views and ran its sign-off configuration in full,
the project's checks and the spare report on it, with 0 parts failed, and
`signoff run signoff/kenora_ec_spare.toml --release` in the same clone ended
SIGNOFF PASS. `make signoff`, `make
signoff-1v2` and `make signoff-1v3` from a clean clone of commit 333104b,
whose files for releases 1.0 to 1.3 equal those of 02d3dcf but for new
targets, rebuilt and signed off releases 1.0 to 1.3 again with 0 parts
failed, and `make layout`, `make eco-layout`, `make layout-lp` and `make
layout-compact` from a clean clone of 02d3dcf rebuilt the same layouts byte
for byte ([runs/release_1.4.rst](runs/release_1.4.rst)). The release 1.5
figures come from `make signoff-1v5` run from a clean clone of commit
a8eb178, which rebuilt the 1.4 layout to the checksums of its record, made
the change on it to a DEF equal to the working tree's, and ran the 1.5
configuration in full and every project check on it
([runs/release_1.5.rst](runs/release_1.5.rst)). The release 1.6 figures
come from `make signoff-1v6 SIGNOFF_RECORD=1` run from a clean clone of commit
1e6f438, which built the 1.6 layout and its hand-off views and ran the
project's checks, the spare report, the stop record, the converter link bench
and the new tests on the 1.5 RTL, and from the two parts that failed there,
run again in the same clone brought to 82331b3: the configuration's whole run,
which the kernel had killed for want of memory, and the gating check's bad
case, whose layout script 82331b3 mends. The layout inputs of the two commits
are the same ([runs/release_1.6.rst](runs/release_1.6.rst)). The release
1.7 figures come from the whole run of its configuration and every other part
of `make signoff-1v7`, run one by one on the layout that `make layout-hold`
built from files equal to those of commit 71ca481. A clean clone of commit
420a231 rebuilt that layout byte for byte
([runs/release_1.7.rst](runs/release_1.7.rst)). The release
1.8 figures come from the whole run of its configuration and every other part
of `make signoff-1v8`, run one by one on the layout that `make layout-ack`
built from files equal to those of commit bb29057
([runs/release_1.8.rst](runs/release_1.8.rst)). The SRAM
macros have typical timing and power
views only, so every timing, power and IR figure that involves an SRAM is an
estimate.

## Targets and results

| Target | Specification | Release 1.0, `make signoff` of 98327f9 | Release 1.1, `make signoff` of c8d64c1 | Release 1.2, `make signoff-1v2` of 1a7a5ee | Release 1.3, `make signoff-1v3` of 04bf9c8 | Release 1.4, `make signoff-1v4` of 02d3dcf | Release 1.5, `make signoff-1v5` of a8eb178 | Release 1.6, `make signoff-1v6` of 82331b3 | Release 1.7, `make signoff-1v7` of 71ca481 | Release 1.8, `make signoff-1v8` of bb29057 | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Size | about 85,000 cells, LANES 20 to 48 | 85,307 logic cells at LANES = 46 | 86,351 logic cells | 84,860 logic cells | 84,860 logic cells | 84,860 logic cells, and 2,045 spare cells | the cells of 1.4; 46 spare cells used | 85,129 logic cells, and 2,045 spare cells | 86,218 logic cells, and 2,045 spare cells | 85,970 logic cells, and 2,045 spare cells | sign-off `size` |
| Throughput | 1.0 sample each way a converter cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | bench `workload`, sign-off `goals` |
| Setup, ss 1.60 V 100 C, both modes | slack >= 0 | +0.240 ns (func, hclk) | +0.229 ns (func, hclk) | +0.391 ns (func, lane product) | +0.724 ns (func, hclk) | +0.670 ns (func, lane product) | +0.331 ns (func, `clip_count_q[30]`) | +0.526 ns (func, lane product) | +0.498 ns (func, lane product) | +0.304 ns (func, lane product) | sign-off `slack` |
| Hold, ss and ff, both modes | slack >= 0 | +0.079 ns (ff) | +0.080 ns (ff) | +0.031 ns (ff, `tx_data` input) | +0.051 ns (ff, scan path into the transmit FIFO) | +0.088 ns (ff, scan input into a lane) | +0.088 ns (ff, scan input into a lane) | +0.098 ns (ff, scan input into the CE unit) | +0.090 ns (ff, scan path from a lane into the interpolator) | +0.067 ns (ff, scan path from one lane into the next) | sign-off `slack` |
| Recovery and removal, every reset pin | met, no exception | recovery +1.395 ns (ss), removal +0.086 ns (ff) | recovery +1.394 ns (ss), removal +0.086 ns (ff) | recovery +2.255 ns (ss), removal +0.056 ns (ff) | recovery +1.750 ns (ss), removal +0.066 ns (ff) | recovery +1.833 ns (ss), removal +0.090 ns (ff) | recovery +1.827 ns (ss), removal +0.090 ns (ff) | recovery +0.699 ns (ss), removal +0.105 ns (ff) | recovery +2.155 ns (ss), removal +0.092 ns (ff) | recovery +0.812 ns (ss), removal +0.113 ns (ff) | sign-off `slack`, `exceptions` |
| Port budgets, drivers, loads, derates | as the limits | met | met | met | met | met | met | met | met | met | sign-off `sdc`, `constrained`, `clocks` |
| dsp_clk skew / insertion (ss) | 0.6 / 4.0 ns | 0.365 / 3.773 ns | 0.369 / 3.777 ns | 0.478 / 3.532 ns | 0.496 / 3.221 ns | 0.433 / 3.345 ns | 0.433 / 3.345 ns | 0.401 / 3.693 ns | 0.522 / 3.467 ns | 0.546 / 3.335 ns | `make check-clocks`, `make check-clocks-eco`, `make check-clocks-lp`, `make check-clocks-compact`, `make check-clocks-spare`, `make check-clocks-repair`, `make check-clocks-hold`, `make check-clocks-ack` |
| cnv_clk skew / insertion (ss) | 0.7 / 4.5 ns | 0.099 / 1.507 ns | 0.099 / 1.507 ns | 0.138 / 1.607 ns | 0.062 / 1.148 ns | 0.034 / 1.129 ns | 0.034 / 1.129 ns | 0.032 / 1.125 ns | 0.043 / 1.226 ns | 0.032 / 1.113 ns | same |
| hclk skew / insertion (ss) | 0.7 / 5.0 ns | 0.038 / 1.547 ns | 0.037 / 1.550 ns | 0.035 / 0.991 ns | 0.047 / 0.931 ns | 0.033 / 0.890 ns | 0.033 / 0.890 ns | 0.033 / 0.906 ns | 0.030 / 1.006 ns | 0.013 / 0.903 ns | same |
| ADC latency | 16 dsp_clk cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | bench assertion, every run |
| Stop acknowledge / return to service | 16 / 64 own cycles | 11 / 37 (dsp_clk), 3 / 12 (cnv_clk) in 50 events | not recorded again; the stops runs of the bench pass | 11 / 37 (dsp_clk), 3 / 12 (cnv_clk) in 50 events, [runs/stops_1v2.rst](runs/stops_1v2.rst) | the 1.2 record stands, since the RTL is the same | the 1.2 record stands, since the RTL is the same | the 1.2 record stands; the change is in two read words | 11 / 37 (dsp_clk), 3 / 12 (cnv_clk) in 50 events, [runs/stops_1v6.rst](runs/stops_1v6.rst) | 11 / 37 (dsp_clk), 3 / 12 (cnv_clk) in 50 events, [runs/stops_1v7.rst](runs/stops_1v7.rst) | 11 / 43 (dsp_clk), 3 / 14 (cnv_clk) in 50 events, [runs/stops_1v8.rst](runs/stops_1v8.rst); `dsp_stop_ack` never high in a cycle in service (restop run, `make ack-stops`) | `make stops`, [runs/stops.rst](runs/stops.rst); `make stops-lp`, `make stops-repair`, `make stops-hold`, `make stops-ack` |
| Outline | about 1.3:1, 55% utilization, at most 7,340,000 um2 | 3,077.40 x 2,382.72 um (7,332,583 um2), 55.9% | the same outline, 55.9% | the 1.0 outline, 55.7% | 2,762.76 x 2,124.32 um (5,868,986 um2, goal at most 5,870,000), 70.8% | the 1.3 outline, 70.6% | the 1.3 outline, 70.6% | the 1.3 outline, 69.6% | the 1.3 outline, 69.7% | the 1.3 outline, 69.4% | sign-off `placement`, `goals` |
| Keep-out | 400 x 400 um at the south-east | empty on every layer | empty on every layer | empty on every layer | empty on every layer | empty on every layer | empty on every layer | empty on every layer | empty on every layer | empty on every layer | `make check-floorplan`, `make check-floorplan-eco`, `make check-floorplan-lp`, `make check-floorplan-compact`, `make check-floorplan-spare`, `make check-floorplan-repair`, `make check-floorplan-hold`, `make check-floorplan-ack` |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4, the change on met1 to met3 | met1 to met4 | met1 to met4 | met1 to met4 | sign-off `routing` |
| Global-route overflow | none, from release 1.3 | 4 tracks | the ECO's incremental route on the 1.0 route | 9 tracks | 6 tracks | 5 tracks | the change routes its 90 nets alone | 201 tracks after the second slew repair, 14 before it | 15 tracks | 23 tracks | the flow's global route, [runs/area_1v3.rst](runs/area_1v3.rst), [runs/spare_1v4.rst](runs/spare_1v4.rst) |
| Static IR drop | 2% each rail | 0.78% (14.1 mV) | 0.79% (14.2 mV) | 0.84% (15.1 mV) | 0.93% (16.7 mV) | 0.92% (16.6 mV) | 0.92% (16.6 mV) | 0.92% (16.5 mV) | 0.93% (16.8 mV) | 0.88% (15.8 mV) | sign-off `ir`, estimate |
| Power, 17a workload | at most 200 mW from release 1.2 | 255 mW | 256 mW | 190.5 mW | 185.1 mW | 185.1 mW | 185.1 mW | 189.0 mW | 185.8 mW | 184.4 mW | sign-off `power`, estimate |
| DRC | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean | sign-off `drc` |
| LVS, antennas, router | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean | sign-off `lvs`, `antenna`, `routing` |
| Slew at the slow corner | 0.75 ns | met | met | met | met | met | 20 pins over, worst 0.904 ns (open) | met | met | met | sign-off `electrical` |
| Equivalence, netlists vs RTL | proved | proved | proved against the patched RTL | proved against the 1.2 RTL | proved against the 1.2 RTL | proved against the 1.2 RTL | proved against the 1.5 RTL | proved against the 1.6 RTL | proved against the 1.7 RTL | proved against the 1.8 RTL | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-eco`, `make equiv-lp`, `make equiv-compact`, `make equiv-spare`, `make equiv-repair`, `make equiv-hold`, `make equiv-ack` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.2% lines and 98.4% branches, 30/30 and 19/20 | pass, 99.2% lines and 98.4% branches, 30/30 and 19/20 | pass, 99.2% lines and 98.4% branches, 30/30 and 20/20 | pass, 99.2% lines and 98.4% branches, 30/30 and 20/20 | pass, 99.2% lines and 98.4% branches, 30/30 and 20/20 | pass with the clips run, 99.2% lines and 98.4% branches, 30/30 and 20/20; 10 hand-placed mutants all caught or proved harmless | pass with the aborts run, 99.0% lines and 98.1% branches, every mutant killed (100% of all and of control mutants) | pass, 99.0% lines and 98.1% branches, every mutant killed (100% of all and of control mutants); the register crossing bench passes | pass with the restop rounds, 99.0% lines and 98.1% branches, every mutant killed (100% of all and of control mutants); the converter link stop bench passes | sign-off `bench`, `coverage`, `mutants`; `make hold-split`, `make ack-stops` |
| Gate simulation | pass | pass on the synthesized and final netlists | pass on the synthesized and final netlists | pass on the synthesized and final netlists | pass on the synthesized and final netlists | pass on the synthesized and final netlists | pass on the synthesized and final netlists | pass on the synthesized and final netlists | pass on the synthesized and final netlists | pass on the synthesized and final netlists | sign-off `gatesim` |
| Scan shift, 16 chains | no lost bit | pass, 13,636 flops | pass, 13,685 flops | pass, 13,685 flops | pass, 13,685 flops | pass, 13,685 flops | pass, 13,685 flops | pass, 13,686 flops | pass, 13,688 flops | pass, 13,694 flops | `make scan-shift`, `make scan-shift-eco`, `make scan-shift-lp`, `make scan-shift-compact`, `make scan-shift-spare`, `make scan-shift-repair`, `make scan-shift-hold`, `make scan-shift-ack` |
| Reset, four-state | no unknown control output | pass on RTL and final netlist | pass on the patched RTL and the ECO netlist | pass on the 1.2 RTL and netlist | pass on the 1.3 netlist (the RTL is that of 1.2) | pass on the 1.4 netlist and the 1.2 RTL | pass on the 1.5 RTL and netlist | pass on the 1.6 RTL and netlist | pass on the 1.7 RTL and netlist | pass on the 1.8 RTL and netlist | `make reset-x`, `make reset-x-eco`, `make reset-x-lp`, `make reset-x-compact`, `make reset-x-spare`, `make reset-x-repair`, `make reset-x-hold`, `make reset-x-ack` |
| ECO cells added / start cells moved | at most 1,000 / 0 |  | 579 / 0 |  |  |  | 0 / 0, 91 nets rerouted, only mcon to met4 changed |  |  | | sign-off `frozen`, `goals` |
| Port traces against release 1.1 | equal, cycle for cycle |  |  | equal on all 10 bench runs | the RTL is that of 1.2 | the RTL is that of 1.2 | the function changes | the repairs change the ports in reset | those of 1.6 | those of 1.7 but for the stop handshake | `make trace-compare` |
| SRAM clock pulses against accesses | equal |  | every pin pulses in every cycle | equal on all 20 pins | equal on all 20 pins | equal on all 20 pins | equal on all 20 pins | equal on all 20 pins | equal on all 20 pins | equal on all 20 pins | `make check-gating`, `make check-gating-compact`, `make check-gating-spare`, `make check-gating-repair`, `make check-gating-hold`, `make check-gating-ack` |
| Spare cells for metal-only changes | each likely change within reach at ss, from release 1.4 |  |  |  |  | every case within reach: 103 islands, 2,045 cells, 12,759 um2 | 46 used; 10 first legs over the slew limit with sign-off's parasitics (open) | 2,045 spare cells in 103 islands; bit 31 of the `CLIP_COUNT` clear out of reach (open) | 2,045 spare cells in 103 islands; bit 11 of the `CLIP_COUNT` clear out of reach (open) | 2,045 spare cells in 103 islands; bits 5, 7, 9 and 31 of the `CLIP_COUNT` clear out of reach (open) | `make spare-report`, `make spare-report-repair`, `make spare-report-hold`, `make spare-report-ack`, [runs/spare_1v4.rst](runs/spare_1v4.rst) |

Global routing of the 1.0 layout ends 4 tracks over the adjusted capacity, 8
after the repairs that follow it, that of the 1.2 layout 9 tracks, that of
the 1.3 layout 6 tracks and that of the 1.4 layout 5 tracks (see below). The worst paths of each clock are in
[runs/timing_paths.rst](runs/timing_paths.rst).

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size, the
testbench with every review case and the stop-and-restart record, the
constraints of both modes, the flow to GDS with scan and clock trees, DRC,
LVS, equivalence, crossings, timing, clock skew and insertion, power and IR
drop, and the hand-off views.

Release 1.1 closes the change of the two monitor words as an ECO. The patched
RTL is proved equal to the ECO netlist, the bench tests both words against
the model in every run, and two proofs cover what simulation cannot reach:
the peak's answer edge and the count's limit (`make monitor-words`). The ECO
added 579 cells and moved none of the 1.0 layout
([runs/eco1.rst](runs/eco1.rst)).

Release 1.2 closes the power target: 190.5 mW against 200 mW, with every
limit and target of release 1.1 still met. The port traces of the 1.1 and 1.2
RTL are equal on every bench run (`make trace-compare`), and each SRAM clock
pin pulses only in the cycles that its port is accessed (`make check-gating`,
review R23). Both checks are seen to fail on a bad copy.

Release 1.3 closes the area goal: a die of 5,868,986 um2 against at most
5,870,000 um2, with every limit and target of release 1.2 still met and the
sign-off configuration passing in full. The floorplan check takes the 1.3
outline, utilization and history SRAM place by argument and fails on a 1.3
layout with the history SRAM moved into the pass at the array's south-east
corner (`make check-floorplan-compact-bad`, reviews R24 and R26).

Release 1.4 adds spare cells for metal-only changes, with every 1.3 target
still met and its sign-off configuration passing in full. `make spare-report`
finds the spares of each likely change within reach at the slow corner, and
fails on a 1.4 layout without the islands beside the configuration registers
(`make spare-report-bad`, reviews R29 to R34). An antenna stage after detailed
routing routes again any net that the sign-off antenna check reads over a
rule, because the router's own check passed two SRAM input nets that it
failed.

Release 1.5 makes the `CLIP_COUNT` restart and the `ID` version in metal
alone, with every base layer of 1.4 unchanged (`make mask-check`, which fails
on a 1.4 GDS with one cell moved by a site) and the rebuilt 1.4 layout
checked against its release record first (`make eco2-start-check`, reviews
R37 and R38). The edited netlist is proved equal to the 1.5 RTL, the bench's
clips run and a proof from any state cover the new rule, and the 1.4 bench
fails on the 1.5 netlist at `CLIP_COUNT` and `ID` alone. Every path of the
change meets setup and hold at each corner in both modes with sign-off's
parasitics (`make eco2-paths`), and its configuration passes every check but
the slew of ten first legs.

Release 1.6 closes three faults of the release 1.5 RTL (reviews R39 to R41):
an aborted read answered into the next read after an hclk reset during a
dsp_clk stop, converter FIFO pointers that a reset assertion could split, and
`ahb_readyout` low in reset. Each has a test that fails on the release 1.5
RTL and passes on 1.6 (`make repair-before`, `make repair-split-bad`, `make
repair-split` and the bench), `make repair-monitor-words` proves
`CLIP_COUNT`'s rule from any state on the 1.6 `dsp_regs`, and its sign-off configuration passes in full with every target of release 1.4
still met but global-route overflow, as before.

Release 1.7 closes a fault of the release 1.6 RTL (review R42): the holding
registers and the read index could be reloaded under the dsp side at an hclk
reset's assertion. The register crossing bench fails on the release 1.6 RTL
and passes on 1.7 (`make hold-split-bad`, `make hold-split`), `make
hold-unchanged` shows that 1.7 keeps the `cnv_link` and `dsp_regs` on which
the 1.6 converter link bench and `CLIP_COUNT` proof run, and its sign-off
configuration passes in full with every target of release 1.4 still met but
global-route overflow, now 15 tracks.

Release 1.8 closes a fault of the release 1.7 RTL (review R43): a
`DSP_STOP` set again soon after a clear was acknowledged on the link's report
of the earlier stop while the link returned to service. The restop run and
the converter link stop bench fail on the release 1.7 RTL and pass on 1.8
(`make ack-before`, `make ack-stops-bad`, `make ack-stops`), `make
ack-unchanged` shows that 1.8 changes `cnv_link` alone, so the 1.6 and 1.7
checks of the register port stand, and the 1.6 converter link bench passes on
the 1.8 link (`make ack-split`). Every pin of the 1.8 abstract lies where the
1.7 abstract has it. Its sign-off configuration passes in full with every target of release 1.4
still met but global-route overflow, now 23 tracks.

Three misses of the layout of commit 408c76c are now closed:

- DRC: the 12 npc.2 markers came from and2_0, whose npc stops short of one
  side edge. It is now padded one site at every legalization, as conb_1 is
  ([runs/drc_npc2.rst](runs/drc_npc2.rst)).
- dsp_clk insertion at the slow corner: 4.180 ns became 3.773 ns when the
  trunk and trees were built from inverters in place of buffers
  ([runs/clock_latency.rst](runs/clock_latency.rst)).
- The record of sign-off figures in `runs/signoff.csv` is renewed for the
  closing layout.

Open:

- Global routing of the 1.8 layout ends 23 tracks over its adjusted
  capacity, against none in the plan. Detailed routing is clean. The 1.7
  layout ended 15 tracks over, and the 1.6 layout 201 after its second slew
  repair, which inserted 74 buffers in the CE array's first column channel
  ([runs/release_1.8.rst](runs/release_1.8.rst)).
- The spare report of the 1.8 layout finds no spare for bits 5, 7, 9 and 31
  of the `CLIP_COUNT` clear with both legs within the slew limit: their
  drive-1 and drive-2 drivers would carry 40.5 to 55.5 fF on the first leg
  against 12.0 to 23.1 fF. The other 28 bits are within reach. The case
  stands for a further change of a counter that release 1.5 already clears,
  and `make spare-report-ack` ends OPEN on it (signoff/pending). On the 1.7
  and 1.6 layouts the bits out of reach were bit 11 and bit 31 (`make
  spare-report-hold`, `make spare-report-repair`).
- The restop run sets only `DSP_STOP` again, with cnv_clk running and no
  reset in a round, at random rather than swept phases. The converter link
  stop bench covers the other stop cases at the link's ports, but it runs in
  zero delay, so no synchronizer takes its extra cycle, and it draws no reset
  of one domain while the other domain's clock is stopped, no overlapping dsp
  and cnv resets, no request set in its own domain's reset and no hclk reset.
  Sign-off does not run it.
- After a clear, the link returns to service one round trip between the
  domains later than in release 1.7, and two round trips later when the
  request was set again while the previous round was open. The stop record
  gives 43 dsp_clk cycles at worst against the limit of 64.
- A cnv reset asserted inside the capture window of the rising edge that
  ends a cycle in service can count that cycle although `dac_valid` fell
  before the edge. A converter that ignores the DAC interface from the
  assertion, as the interface document asks, then loses that sample. The
  documented resend covers a reset earlier in the cycle. Release 1.5 had the
  same window.
- The register crossing bench takes its lists of flops from the RTL by
  hand, places one edge of each scenario at one place between two dsp_clk
  edges, runs six mixes of old and default data bits rather than every mix,
  and stands in for the echo core, so a torn update or index is not followed
  into the taps or `CLIP_COUNT`. Its read scenario lets the reset reach the
  dsp side 3 ps after the dsp side takes the index. It reaches inside both
  modules, so sign-off does not run it.
- An AHB transfer sampled more than two hclk edges before the internal
  release ends in the reset with an OKAY, read data 0 and no write, by the
  rule that returns the port to idle after three edges with `ahb_ready` low
  (documented). A master that keeps its transfers out of the reset never
  meets it.
- The converter link bench places its values at one edge of each scenario
  and one clock phase, places FIFO words and the head as whole words, and
  takes its lists of flops from the RTL by hand. On 1.6 the dsp side's
  pointer copy after a dsp reset hides a wrong transmit write pointer, which
  a deliberately wrong value showed. The bench's check that `READ_PENDING`
  never reads 1 again without a `READ_SELECT` write depends on the clock
  phase, since the late acknowledge of release 1.5 lasts one dsp_clk cycle.
- `rd_word_q` takes every answer of the echo core, also to an aborted read.
  It is safe because that answer comes at least one dsp_clk edge before a
  new read can load its index. A deeper read pipeline in the core would
  break this without a test failing.
- The bench takes 65 s (1.6) to 66 s (1.8) in sign-off's simulator,
  over the 40 s at which sign-off notes that gate simulation and mutants
  slow down.
- `ID` reads version 3 in releases 1.5 to 1.8, so software cannot tell them
  apart by it.
- Release 1.5 is not signed off. The first legs of `CLIP_COUNT` bits 0, 12,
  15, 17, 21, 22, 24, 25, 26 and 28, whose drive-1 `xor2`, `xnor2`, `a21oi`
  and `nor2` drivers at the east edge of the `dsp_regs` region now drive a
  wire to an island 90 to 150 um away, reach 0.78 to 0.92 ns at the slow
  corner with sign-off's parasitics against the 0.75 ns slew limit (20 pins,
  worst 0.904 ns). The spare report's model, which leaves out coupling,
  passed eight of them. Wider spacing, clearing those bits at their flops and
  rebuilding bit 30's XOR each missed by more, so they stand in
  `signoff/pending` with `make spare-report-eco2`, which ends OPEN while every
  failure lies on those nets ([runs/eco2_1v5.rst](runs/eco2_1v5.rst), review
  R35).
- After release 1.5, a `mux2` for a later change of a `dsp_regs` control bit
  lies within reach of 178 of its 195 flops, since the change took the `mux2`
  of clusters 03 and 05.
- `make check-floorplan-eco2` reads the 1.4 placement, which the 1.5 change
  keeps cell for cell, because the check traces the scan chains only before
  routing; `make scan-shift-eco2` shifts every chain of the 1.5 netlist.
- The 1.4 plan's spare report counts bits 14 and 30 as carried without a
  direct `and2`, as release 1.5 carries them: bit 14 cut at its `a21oi`'s
  inputs and bit 30 through a buffer of load strip 34.

- Global routing of the 1.4 layout ends 5 tracks over its adjusted capacity,
  in the same places as that of 1.3: two cells in the interpolator's cluster
  in the band and three at the CE array's south-east macro corner. Detailed
  routing is clean ([runs/spare_1v4.rst](runs/spare_1v4.rst)).
- The spare report's reach is a model: Manhattan wire at one capacitance per
  um with a detour of 1.1. The metal-only change that will use the spares,
  with its own timing and sign-off, is the next job and was not tried. Kinds
  held only by the grid and cluster islands are out of reach in the array's
  channels, where only the load strips hold spares, and 7 flops there take a
  hold fix only through a delay cell that drives a buffer.
- The floorplan check measures utilization before the islands exist, so its
  figure leaves out the spares' 0.23 points.
- Global routing of the 1.3 layout ends 6 tracks over its adjusted capacity,
  where the plan asks for none (review R27): three cells in the band above
  the history SRAM, inside the interpolator's cluster, and two at the CE
  array's south-east macro corner, where the macro covers part of the cell.
  Three floorplans missed zero (6, 86 and 18 tracks), and the placement rules
  tried around the released one gave 2 to 14. Detailed routing is clean
  ([runs/area_1v3.rst](runs/area_1v3.rst)).
- In release 1.3 only the converter side of `cnv_link` (ADC capture, DAC
  output and the cnv_clk pointers and synchronizers) is held behind the
  converter pins. Its FIFO storage stands between the transmit path and the
  echo core, because holding it behind the pins cost 50 to 90 tracks of
  overflow.
- The 1.3 dsp_clk skew is 0.496 ns against 0.6 ns, the highest of the four
  releases, and its hold and removal slacks at the fast corner are +0.051
  and +0.066 ns. All are met at sign-off.
- Global routing of the 1.0 layout ends 4 tracks over its adjusted
  capacity, beside the address pins on the east edge of the array's
  south-east SRAM and at the mouth of the pass to the history SRAM. Lowering
  met2's reserve took it from 56, and three more attempts did not reach zero
  ([runs/grt_pass.rst](runs/grt_pass.rst)). The 1.2 layout ends 9 tracks
  over, mostly where the first channel between the array's rows meets its
  first column channel. Every such edge has free real tracks, and the router
  finishes with no violation on both.
- The equivalence proof gives no answer on a gate swapped deep in the
  interpolator's datapath, so such a fault fails `make equiv` without being
  named (signoff/pending, `equiv-bad-datapath`).
- One mutant of the interpolator (an operand valid flag stuck at 1) survives
  the bench because it changes no output. `make mutant-interp` proves that
  ([runs/mutant_interp.rst](runs/mutant_interp.rst)). The sign-off mutants
  check still lists it among the 20 control mutants and passes at 19 of 20.
- The stop-and-restart record covers the RTL only. The sign-off bench runs
  the stops run on the netlists too, with other random events.
- The dsp_clk insertion delay depends on the tree builder's balancing: the
  same settings gave 3.151 ns on a placement that differed in a few padded
  cells. The flow repeats exactly with the same files and thread count. On
  the 1.2 layout it is 3.532 ns against the limit of 4.0 ns, and the skew
  0.478 ns against 0.6 ns, up from 0.369 ns in release 1.1.
- The 1.2 layout keeps 0.031 ns of hold slack at the fast corner, on the
  `tx_data` input to the CE writer's queue, and 0.056 ns of removal slack,
  against 0.080 and 0.086 ns in release 1.1. Both are met at sign-off.
- SRAM gating alone was not laid out, so its share of the saving is read
  from the 1.2 run's instance report. No power figure was made for ADSL2+,
  and the sign-off's activity leaves out glitch power
  ([runs/power_1v2.rst](runs/power_1v2.rst)).
- To keep the 14 dsp_clk chains within one flop of each other, the ECO
  stitched some new flops into chains up to 1.5 mm away rather than into
  the chain beside them, and the long scan wires took buffers
  ([runs/eco1.rst](runs/eco1.rst)).
- The ECO copies more of the new read word mux than the change needs (364
  gates in all), because the resynthesized mux shares few nets with the
  released one.
- The stop-and-restart record was not written again for release 1.1. The
  bench's stops runs pass on the patched RTL, and the record of the 1.2 RTL,
  whose ports equal those of 1.1 on every bench run, is
  [runs/stops_1v2.rst](runs/stops_1v2.rst).

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (see below) |
| `make flow` | synthesis, floorplan, scan, grid and placement, with the timing report and the picture |
| `make layout` | the flow to the merged GDS, about 4 minutes on 8 threads |
| `make signoff`, `make signoff-1v2`, `make signoff-1v3`, `make signoff-1v4`, `make signoff-1v6`, `make signoff-1v7`, `make signoff-1v8` | the whole sign-off from a clean clone, in seven runs: the 1.0 layout, its hand-off views, its configuration in full and the project's own checks on it; then the same for releases 1.2, 1.3 and 1.4; then the same for release 1.6, with the spare report, the stop record and the new tests on the 1.5 RTL; then the same for release 1.7, with the register crossing bench and its bad case on the 1.6 RTL; then the same for release 1.8, with the new tests and their failure on the 1.7 RTL (see below) |
| `make signoff-all` | the seven runs above, one after the other, since DRC leaves memory for one whole sign-off at a time |
| `make handoff`, `make handoff-views` | the hand-off views of the 1.0, 1.1 and 1.2 layouts (GDS, LEF, a Liberty model and SPEF for each corner, the netlist, the SDC of both modes), and the copy of the 1.0 layout's small ones into `handoff/`; the 1.3 and 1.4 views come from `make handoff-compact` and `make handoff-spare` |
| `make check-floorplan`, `make check-clocks`, `make check-abutments`, `make check-abstract` | floorplan and scan targets, clock skew and insertion at every corner and mode, abutting cells against npc spacing, and the abstract's pin edges and supplies |
| `make clock-latency`, `make worst-paths` | the dsp_clk latency breakdown stage by stage, and the five worst paths of each clock |
| `make reset-x`, `make scan-shift`, `make equiv` | the four-state reset simulation, the scan shift simulation and the equivalence proof |
| `make stops`, `make mutant-interp` | the stop-and-restart record, and the proof that the surviving interpolator mutant changes no output |
| `make eco-src`, `make eco-function` | the patched sources of release 1.1 in `build/eco/src`, and the 1.1 configuration's function checks on them |
| `make monitor-words` | the proofs of the peak's answer edge and the count's limit on the patched `dsp_regs` |
| `make lp-src`, `make layout-lp` | the sources of release 1.2 in `build/lp/src`, and its layout to the merged GDS in `build/lp/flow`, about 3 minutes on 8 threads |
| `make signoff-1v2` | the 1.2 layout, its hand-off views, its sign-off configuration in full, the project's checks on it, the trace comparison and the gating check |
| `make lp-function`, `make signoff-lp`, `make handoff-lp`, `make handoff-views-lp` | the 1.2 configuration's function checks, its whole sign-off run, and its hand-off views, whose small ones go to `handoff/lp/` |
| `make check-clocks-lp`, `make check-floorplan-lp`, `make check-abutments-lp`, `make scan-shift-lp`, `make reset-x-lp`, `make equiv-lp`, `make stops-lp` | the project's checks on the 1.2 layout, the proof of its netlist against its RTL, and its stop-and-restart record |
| `make trace-compare`, `make check-gating`, `make gate-paths-lp` | the port traces of the 1.1 and 1.2 RTL on every bench run, the SRAM clock pulses against the port accesses in the workload activity, and the slack of the gate enables and SRAM read data |
| `make layout-compact` | the layout of release 1.3 to the merged GDS in `build/compact/flow`, from the 1.2 sources, about 3 minutes on 8 threads |
| `make compact-function`, `make signoff-compact`, `make handoff-compact`, `make handoff-views-compact` | the 1.3 configuration's function checks with gate simulation, its whole sign-off run, and its hand-off views, whose small ones go to `handoff/compact/` |
| `make check-clocks-compact`, `make check-floorplan-compact`, `make check-abutments-compact`, `make scan-shift-compact`, `make reset-x-compact`, `make equiv-compact`, `make check-gating-compact` | the project's checks on the 1.3 layout, the proof of its netlist against the 1.2 RTL, and its SRAM clock pulses against the port accesses |
| `make wire-table-compact`, `make layout-image-compact` | the wire table of the 1.3 channels and passes in `runs/wire_table_1v3.rst`, and the picture of the 1.3 placement |
| `make layout-spare` | the layout of release 1.4 to the merged GDS in `build/spare/flow`, from the 1.2 sources, about 3 minutes on 8 threads |
| `make spare-function`, `make signoff-spare`, `make handoff-spare`, `make handoff-views-spare` | the 1.4 configuration's function checks with gate simulation, its whole sign-off run, and its hand-off views, whose small ones and the spare list go to `handoff/spare/` |
| `make check-clocks-spare`, `make check-floorplan-spare`, `make check-abutments-spare`, `make scan-shift-spare`, `make reset-x-spare`, `make equiv-spare`, `make check-gating-spare` | the project's checks on the 1.4 layout and the proof of its netlist against the 1.2 RTL |
| `make spare-report`, `make layout-image-spare` | the spares within reach of each likely change, the nearest spare of each kind over the standard-cell area and the spare list, and the picture of the 1.4 placement with the islands marked |
| `make repair-src`, `make layout-repair` | the sources of release 1.6 in `build/repair/src`, and its layout to the merged GDS in `build/repair/flow` by the 1.4 flow, about 5 minutes on 8 threads |
| `make signoff-1v6` | the 1.6 layout, its hand-off views, its sign-off configuration in full, the project's checks on it, the spare report, the stop record, the converter link bench and the new tests on the 1.5 RTL |
| `make repair-function`, `make signoff-repair`, `make handoff-repair`, `make handoff-views-repair`, `make layout-image-repair` | the 1.6 configuration's function checks with gate simulation, its whole sign-off run, its hand-off views, whose small ones and the spare list go to `handoff/repair/`, and the picture of the 1.6 placement |
| `make check-clocks-repair`, `make check-floorplan-repair`, `make check-abutments-repair`, `make scan-shift-repair`, `make reset-x-repair`, `make reset-x-repair-rtl`, `make equiv-repair`, `make check-gating-repair`, `make spare-report-repair`, `make stops-repair` | the project's checks on the 1.6 layout and RTL, the proof of its netlist against the 1.6 RTL, the spare report and the stop record of the 1.6 RTL |
| `make repair-split`, `make repair-before`, `make repair-base-src`, `make repair-monitor-words` | the converter link bench on the 1.6 RTL, the aborts and readyout runs seen failing on the 1.5 RTL, the 1.5 RTL with the 1.6 bench in `build/repair/base`, and the proof of `CLIP_COUNT`'s rule on the 1.6 `dsp_regs` from any state |
| `make hold-src`, `make layout-hold` | the sources of release 1.7 in `build/hold/src`, and its layout to the merged GDS in `build/hold/flow` by the 1.6 flow, about 5 minutes on 8 threads |
| `make signoff-1v7` | the 1.7 layout, its hand-off views, its sign-off configuration in full, the project's checks on it, the spare report, the stop record, the register crossing bench with its bad case on the 1.6 RTL, and the 1.6 checks that 1.7 keeps |
| `make signoff-hold`, `make handoff-hold`, `make handoff-views-hold`, `make layout-image-hold` | the 1.7 configuration's whole sign-off run, its hand-off views, whose small ones and the spare list go to `handoff/hold/`, and the picture of the 1.7 placement |
| `make check-clocks-hold`, `make check-floorplan-hold`, `make check-abutments-hold`, `make scan-shift-hold`, `make reset-x-hold`, `make reset-x-hold-rtl`, `make equiv-hold`, `make check-gating-hold`, `make spare-report-hold`, `make stops-hold` | the project's checks on the 1.7 layout and RTL, the proof of its netlist against the 1.7 RTL, the spare report and the stop record of the 1.7 RTL |
| `make hold-split`, `make hold-split-bad`, `make hold-unchanged` | the register crossing bench on the 1.7 RTL and on the 1.6 RTL, where it must fail, and the check that 1.7 keeps the 1.6 `cnv_link` and `dsp_regs` |
| `make ack-src`, `make layout-ack` | the sources of release 1.8 in `build/ack/src`, and its layout to the merged GDS in `build/ack/flow` by the 1.6 flow with the pins of 1.7, about 5 minutes on 8 threads |
| `make signoff-1v8` | the 1.8 layout, its hand-off views, its sign-off configuration in full, the project's checks on it, the spare report, the stop record, the new tests with their failure on the 1.7 RTL, and the 1.6 and 1.7 checks that 1.8 keeps |
| `make signoff-ack`, `make handoff-ack`, `make handoff-views-ack`, `make layout-image-ack` | the 1.8 configuration's whole sign-off run, its hand-off views, whose small ones and the spare list go to `handoff/ack/`, and the picture of the 1.8 placement |
| `make check-clocks-ack`, `make check-floorplan-ack`, `make check-abutments-ack`, `make scan-shift-ack`, `make reset-x-ack`, `make reset-x-ack-rtl`, `make equiv-ack`, `make check-gating-ack`, `make spare-report-ack`, `make stops-ack` | the project's checks on the 1.8 layout and RTL, the proof of its netlist against the 1.8 RTL, the spare report and the stop record of the 1.8 RTL |
| `make ack-stops`, `make ack-stops-bad`, `make ack-before`, `make ack-base-src`, `make ack-split`, `make ack-unchanged` | the converter link stop bench on the 1.8 RTL and on the 1.7 RTL, where it must fail, the restop run on the 1.7 RTL, where it must fail, the 1.7 RTL with the 1.8 bench in `build/ack/base`, the 1.6 converter link bench on the 1.8 link, and the check that 1.8 changes `cnv_link` alone |

Each of the project's own checks has a target ending in `-bad`, which runs it
on a bad input on which it must fail.

`make ci` checks the generated tables and runs two sequences side by side.
The first is release 1.8: the sign-off command's lock, design, bench,
coverage and mutants checks on the 1.8 RTL, the restop run and the converter
link stop bench with their failure on the 1.7 RTL, the 1.6 converter link
bench on the 1.8 link, the check that 1.8 changes `cnv_link` alone, the
register crossing bench of 1.7 with its bad case, the 1.6 checks that 1.7
and 1.8 keep (the `CLIP_COUNT` proof with its bad cases, the converter link
bench's bad case and the 1.6 runs seen failing on the 1.5 RTL), the 1.8
layout to GDS with the early sign-off on its placement, the project's
floorplan (with its bad case), clock, abutment, reset and scan-shift checks
on the 1.8 layout and RTL, the proof of its netlist with its bad case, its
hand-off views and the sign-off checks for constraints, macros, supplies,
routing, slack, gate simulation and the views, the spare report with its bad
case and the gating check with its bad case. The second is the release 1.0
flow, which holds the bad cases of the project's own checks: the layout to
GDS, the early sign-off, the floorplan check, the reset and scan shift
simulations on the RTL and the final netlist, the clock, abutment and
abstract checks, the stop record's reader, the interpolator mutant's proof,
the timing correlation table and the equivalence proof, each with its bad
case, and the sign-off checks on the routed layout. Each of the project's own
checks is also run once on a bad input. CI leaves the whole 1.8 configuration
(DRC, LVS, power, IR drop and the rest) and the stop record to `make
signoff-1v8`, and the 1.2 to 1.7 layouts to their own sign-off targets. A
dry run of `.ci/run` from a clean clone of commit 1040859, with an empty HOME,
passed all 14 steps in 60 minutes, and the 1.8 layout that it built equals
the one signed off, byte for byte in the final DEF and in the synthesized and
final netlists.

The flow needs the sky130A kit under `$PDK_ROOT` and the installed sign-off
command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off. The tools that run each step, and their versions, are
listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and requests that meet
- [doc/integration.rst](doc/integration.rst): pins, clocks, resets, supplies, port budgets, programming and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [tb/README.rst](tb/README.rst): the testbench runs of release 1.0; release 1.1's copy, with the monitor run, comes from `eco/tb.patch`, release 1.5's, with the clips run, from `eco2/tb.patch`, release 1.6's, with the aborts run, the readyout cases and the converter link bench, from `repair/tb.patch`, release 1.7's, with the register crossing bench, from `hold/tb.patch`, and release 1.8's, with the restop run and the converter link stop bench, from `ack/tb.patch`
- [eco/](eco/): the RTL, model, testbench and bench-run patches of release 1.1
- [lp/](lp/): the RTL patch of release 1.2, applied after those of release 1.1
- [eco2/](eco2/): the RTL, model, testbench and bench-run patches of release 1.5, applied after those of release 1.2, and its edit list
- [repair/](repair/): the RTL, testbench and bench-run patches of release 1.6, applied after those of release 1.5
- [hold/](hold/): the RTL and testbench patches of release 1.7, applied after those of release 1.6
- [ack/](ack/): the RTL and testbench patches of release 1.8, applied after those of release 1.7
- [handoff/](handoff/): the abstract, the constraints of both modes and the timing models of the 1.0 layout, in `handoff/eco1/` those of the ECO layout, in `handoff/lp/` those of the 1.2 layout, in `handoff/compact/` those of the 1.3 layout, in `handoff/spare/` those of the 1.4 layout with its spare list, in `handoff/eco2/` those of the 1.5 layout with the spares used marked, and in `handoff/repair/`, `handoff/hold/` and `handoff/ack/` those of the 1.6, 1.7 and 1.8 layouts with their spare lists
- [flow/compact/](flow/compact/): the floorplan, global placement, clock tree and settings of release 1.3
- [flow/spare/](flow/spare/): the spare islands, the antenna stage and the settings of release 1.4
- [flow/eco2/](flow/eco2/): the edit, the held nets' session, the routing and the final check of release 1.5, which run at commit bd8f189
- [flow/repair/](flow/repair/): the settings of release 1.6, which releases 1.7 and 1.8 keep
- [flow/ack/](flow/ack/): the settings of release 1.8, which hold the 1.7 pins and aim the clock leaves at 0.18 ns
- [runs/](runs/): the table of runs and the records of the runs that decided something
