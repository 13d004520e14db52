# Kenora-EC

Kenora-EC is the transmit front end and echo canceller of a VDSL2/ADSL2+
customer-premises modem. It adds the cyclic extension and raised-cosine window
to each DMT symbol, interpolates by 16 for ADSL2+, sends one sample per
converter cycle to the DAC, and subtracts an adaptive echo estimate from each
ADC sample. It is one flat level, `kenora_ec`, in sky130hd with ten
512 x 32 SRAMs, 46 echo lanes (138 taps) and three asynchronous clocks
(dsp_clk 105.984 MHz, cnv_clk 35.328 MHz, hclk 75 MHz).

![Placed kenora_ec](doc/layout.png)

The placed design: the 3 x 3 CE SRAM array in the north-west, the history
SRAM in the east strip, the echo lanes in the L-shaped region along the south
and east, and the keep-out at the south-east corner.

## Status

This is release 1.0, commit 8079f86, and it is signed off. From clean
clones, `make signoff` passed every part with SIGNOFF PASS, and
`signoff run signoff/kenora_ec.toml --release` gave `SIGNOFF PASS kenora_ec:
31 passed`. The verdicts, the hand-off views with their checksums and what
stays open are in [runs/release_1.0.rst](runs/release_1.0.rst).

The figures below come from `make signoff` run from a clean clone of commit
98327f9, whose design and flow equal those of the release. It rebuilt the
layout from the RTL, wrote the hand-off views, ran the whole sign-off command
in both modes at every corner with coverage and mutants, and ran the
project's own checks. The SRAM macros
have typical timing and power views only, so every timing, power and IR figure
that involves an SRAM is an estimate.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Size | about 85,000 cells, LANES 20 to 48 | 85,307 logic cells at LANES = 46 | sign-off `size` |
| Throughput | 1.0 sample each way a converter cycle | 1.0 | bench `workload`, sign-off `goals` |
| Setup, ss 1.60 V 100 C, both modes | slack >= 0 | +0.240 ns (func, hclk) | sign-off `slack` |
| Hold, ss and ff, both modes | slack >= 0 | +0.079 ns (ff) | sign-off `slack` |
| Recovery and removal, every reset pin | met, no exception | recovery +1.395 ns (ss), removal +0.086 ns (ff) | sign-off `slack`, `exceptions` |
| Port budgets, drivers, loads, derates | as the limits | met | sign-off `sdc`, `constrained`, `clocks` |
| dsp_clk skew / insertion (ss) | 0.6 / 4.0 ns | 0.365 / 3.773 ns | `make check-clocks` |
| cnv_clk skew / insertion (ss) | 0.7 / 4.5 ns | 0.099 / 1.507 ns | `make check-clocks` |
| hclk skew / insertion (ss) | 0.7 / 5.0 ns | 0.038 / 1.547 ns | `make check-clocks` |
| ADC latency | 16 dsp_clk cycles | 8 cycles | bench assertion, every run |
| Stop acknowledge / return to service | 16 / 64 own cycles | 11 / 37 (dsp_clk), 3 / 12 (cnv_clk) in 50 events | `make stops`, [runs/stops.rst](runs/stops.rst) |
| Outline | about 1.3:1, 55% utilization, at most 7,340,000 um2 | 3,077.40 x 2,382.72 um (7,332,583 um2), 55.9% | sign-off `placement`, `goals` |
| Keep-out | 400 x 400 um at the south-east | empty on every layer | `make check-floorplan` |
| Signal layers | met1 to met4 | met1 to met4 | sign-off `routing` |
| Static IR drop | 2% each rail | 0.78% (14.1 mV) | sign-off `ir`, estimate |
| Power, 17a workload | | 255 mW | sign-off `power`, estimate |
| DRC | clean | clean | sign-off `drc` |
| LVS, antennas, router | clean | clean | sign-off `lvs`, `antenna`, `routing` |
| Equivalence, netlists vs RTL | proved | proved | sign-off `equiv`, `rtl`; `make equiv` |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.2% lines and 98.4% branches, 30/30 and 19/20 | sign-off `bench`, `coverage`, `mutants` |
| Gate simulation | pass | pass on the synthesized and final netlists | sign-off `gatesim` |
| Scan shift, 16 chains | no lost bit | pass, 13,636 flops | `make scan-shift` |
| Reset, four-state | no unknown control output | pass on RTL and final netlist | `make reset-x` |

Global routing ends 4 tracks over the adjusted capacity, 8 after the repairs
that follow it (see below). The worst paths of each clock are in
[runs/timing_paths.rst](runs/timing_paths.rst).

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size, the
testbench with every review case and the stop-and-restart record, the
constraints of both modes, the flow to GDS with scan and clock trees, DRC,
LVS, equivalence, crossings, timing, clock skew and insertion, power and IR
drop, and the hand-off views.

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

- Global routing ends 4 tracks over its adjusted capacity, beside the
  address pins on the east edge of the array's south-east SRAM and at the
  mouth of the pass to the history SRAM. Lowering met2's reserve took it
  from 56, and three more attempts did not reach zero
  ([runs/grt_pass.rst](runs/grt_pass.rst)). Every such edge has free real
  tracks, and the router finishes with no violation.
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
  cells. The flow repeats exactly with the same files and thread count.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (see below) |
| `make flow` | synthesis, floorplan, scan, grid and placement, with the timing report and the picture |
| `make layout` | the flow to the merged GDS, about 4 minutes on 8 threads |
| `make signoff` | the layout, the hand-off views, the whole sign-off command and the project's own checks |
| `make handoff`, `make handoff-views` | the hand-off views (GDS, LEF, a Liberty model and SPEF for each corner, the netlist, the SDC of both modes), and the copy of the small ones into `handoff/` |
| `make check-floorplan`, `make check-clocks`, `make check-abutments`, `make check-abstract` | floorplan and scan targets, clock skew and insertion at every corner and mode, abutting cells against npc spacing, and the abstract's pin edges and supplies |
| `make clock-latency`, `make worst-paths` | the dsp_clk latency breakdown stage by stage, and the five worst paths of each clock |
| `make reset-x`, `make scan-shift`, `make equiv` | the four-state reset simulation, the scan shift simulation and the equivalence proof |
| `make stops`, `make mutant-interp` | the stop-and-restart record, and the proof that the surviving interpolator mutant changes no output |

Each of the project's own checks has a target ending in `-bad`, which runs it
on a bad input on which it must fail.

`make ci` checks the generated tables, runs the sign-off command's lock,
design, bench, coverage and mutants checks, builds the layout to GDS, runs the
early sign-off on the placed design, the floorplan check, the reset and scan
shift simulations on the RTL and the final netlist, the clock and abutment
checks, the stop record's reader and the mutant proof, the equivalence proof,
and the sign-off checks for constraints, macros, supplies, routing, slack and
the hand-off views on the routed layout. Each of the project's own checks is
also run once on a bad input. It takes about 30 minutes.

The flow needs the sky130A kit under `$PDK_ROOT` and the installed sign-off
command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off. The tools that run each step, and their versions, are
listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and requests that meet
- [doc/integration.rst](doc/integration.rst): pins, clocks, resets, supplies, port budgets, programming and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [tb/README.rst](tb/README.rst): the testbench runs
- [handoff/](handoff/): the abstract, the constraints of both modes and the timing models of the closing layout
- [runs/](runs/): the table of runs and the records of the runs that decided something
