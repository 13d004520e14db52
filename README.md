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

The design is not signed off. It has been taken from RTL to a merged GDS, and
the whole sign-off command passes every check in both modes at every corner
except DRC, which finds 12 npc.2 markers, and the record of figures, which
was written after that run. The project's own clock check fails on dsp_clk insertion delay.
Each miss stands in [signoff/pending](signoff/pending) with its figure.

The figures below come from the layout that commit 408c76c builds (`make
layout`), which the whole sign-off run read. CI runs from clean clones of
commits cad9b26 and 408c76c passed all eight steps. The SRAM macros have
typical timing and power views only, so every timing, power and IR figure
that involves an SRAM is an estimate.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Size | about 85,000 cells, LANES 20 to 48 | 85,307 logic cells at LANES = 46 | sign-off `size` |
| Throughput | 1.0 sample each way a converter cycle | 1.0 | bench `workload`, `FIGURE samples_per_cnv_cycle` |
| Setup, ss 1.60 V 100 C, both modes | slack >= 0 | +0.216 ns (func, dsp_clk) | sign-off `slack` |
| Hold, ss and ff, both modes | slack >= 0 | +0.082 ns (ff) | sign-off `slack` |
| Recovery and removal, every reset pin | met, no exception | met | sign-off `slack`, `exceptions` |
| Port budgets, drivers, loads, derates | as the limits | met | sign-off `sdc`, `constrained`, `clocks` |
| dsp_clk skew / insertion (ss) | 0.6 / 4.0 ns | 0.470 / **4.180 ns** | `make check-clocks` |
| cnv_clk skew / insertion (ss) | 0.7 / 4.5 ns | 0.050 / 1.979 ns | `make check-clocks` |
| hclk skew / insertion (ss) | 0.7 / 5.0 ns | 0.025 / 1.803 ns | `make check-clocks` |
| ADC latency | 16 dsp_clk cycles | 8 cycles | bench assertion, every run |
| Stop acknowledge / return to service | 16 / 64 own cycles | met in 2 x 50 stops | bench `stops` |
| Outline | about 1.3:1, 55% utilization | 3,077 x 2,383 um, 55.5% | sign-off `placement` |
| Keep-out | 400 x 400 um at the south-east | empty on every layer | `make check-floorplan` |
| Signal layers | met1 to met4 | met1 to met4 | sign-off `routing` |
| Static IR drop | 2% each rail | 0.77% (13.8 mV) | sign-off `ir`, estimate |
| Power, 17a workload | | 250 mW | sign-off `power`, estimate |
| DRC | clean | **12 markers** (npc.2) | sign-off `drc` |
| LVS, antennas, router | clean | clean | sign-off `lvs`, `antenna`, `routing` |
| Equivalence, netlists vs RTL | proved | proved | sign-off `equiv`, `rtl`; `make equiv` |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 99.2% lines and 98.4% branches, 30/30 and 19/20 | sign-off `bench`, `coverage`, `mutants` |
| Gate simulation | pass | pass on the synthesized and final netlists | sign-off `gatesim` |
| Scan shift, 16 chains | no lost bit | pass, 13,636 flops | `make scan-shift` |
| Reset, four-state | no unknown control output | pass on RTL and final netlist | `make reset-x` |

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size, the
testbench with every review case, the constraints of both modes, the flow to
GDS, scan, clock trees, routing, equivalence, crossings, timing, power and
IR drop, and LVS.

Open:

- DRC: 12 npc.2 markers, which the router's own checker does not see. The
  tie cells are padded at every legalization, and the cause is not yet
  found. The 6 ct.1_b markers of the first 46-lane layout are gone.
- dsp_clk insertion delay is 4.180 ns at the slow corner against 4.0 ns.
  Leaf buffers behind the small clock gates took it down from 4.649 ns. Two
  other attempts, sub-taps on the trunk and the tree builder's options, did
  not help (see runs/).
- The locked limits plan 170,000 cells where the requirements plan 85,000,
  so the size check is looser than meant.
- The equivalence proof gives no answer on a gate swapped deep in the
  interpolator's datapath, so such a fault fails `make equiv` without being
  named.
- One mutant of the interpolator (an operand valid flag stuck at 1) survives
  the bench. A proof outside the repository showed that it changes no
  output.
- `make signoff` was not run as one command in this session. Its parts (the
  layout, the whole sign-off command and each of the project's checks) were
  run one by one on the same layout.
- Global routing ends 57 tracks over its adjusted capacity at the pass
  between the CE array and the history SRAM. Every such edge has free real
  tracks, and the router finishes with no violation.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (see below) |
| `make flow` | synthesis, floorplan, scan, grid and placement, with the timing report and the picture |
| `make layout` | the flow to the merged GDS, about 3.5 minutes on 8 threads |
| `make signoff` | the layout, the whole sign-off command and the project's own checks |
| `make handoff` | the hand-off views: GDS, LEF, a Liberty model and SPEF for each corner, the netlist, and the SDC of both modes |
| `make check-floorplan`, `make check-clocks` | the floorplan and scan targets, and clock skew and insertion at every corner and mode |
| `make reset-x`, `make scan-shift`, `make equiv` | the four-state reset simulation, the scan shift simulation and the equivalence proof |

`make ci` checks the generated tables, runs the sign-off command's lock,
design, bench, coverage and mutants checks, builds the layout to GDS, runs the
early sign-off on the placed design, the floorplan check, the reset and scan
shift simulations on the RTL and the final netlist, the equivalence proof,
and the sign-off checks for constraints, macros, supplies, routing and slack
on the routed layout. Each of the project's own checks is also run once on a
bad input, on which it must fail. It takes about 30 minutes.

The flow needs the sky130A kit under `$PDK_ROOT` and the installed sign-off
command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off. The tools that run each step, and their versions, are
listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, budgets and registers
- [doc/integration.rst](doc/integration.rst): integration notes and programming sequences
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [tb/README.rst](tb/README.rst): the testbench runs
- [runs/](runs/): the table of runs and the records of the runs that decided something
