# Operand network

The operand network moves 32-bit operands between the eight functional-unit
clusters of one dataflow signal-processing array and the array's station on
the ring. Every move is scheduled by the compiler: each cycle, nine command
tables read one word each from a 256-slot schedule, and those words select a
source for each of the 26 outputs of an 18-to-26 crossbar. A result reaches
any operand port exactly three cycles after it is presented. Each cluster has
an operand register file of eight entries with write-to-read forwarding, and
each table is a ping-pong pair of 256 x 34 SRAMs, so the idle bank reloads
while the other runs. A control port on its own clock loads and reads the
tables, arms bank swaps for the next schedule start, and reports parity and
ring-tag errors. The design follows the statically routed network of
"Evaluation of the Raw Microprocessor", section 2.

The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on a
stack cut to M7, with 18 `fakeram7_256x34` macros and about 38,000 placed
cells. Three releases are delivered: 1.0, the 1.2 GHz grade 2.0 in the same
outline, and 3.0, the 1.0 GHz part in a compact outline a fifth smaller.
2.0 and 3.0 carry the scan exit change of release 1.1, which is no longer
delivered as a metal-only change of the 1.0 layout.

![Routed layout of release 1.0](runs/layout.png)
![Routed layout of release 3.0, the compact outline](runs/compact_layout.png)

## Status

| Release | Part | Status | Commit | Run that signed it off |
|---|---|---|---|---|
| 1.0 | 1.0 GHz, 25,142.8 um2 | signed off | 27d3422 | `make release` of 27d3422 from a clean clone: SIGNOFF PASS with the release bars, 95 of 95 steps (`runs/clean_release.rst`) |
| 1.1 | 1.0 layout with the metal-only scan exit change | withdrawn | afbdba3 | last signed off by the release run of afbdba3 (`runs/release_3_0.rst`); the change does not map onto the spare cells of the repaired 1.0 layout, and 2.0 takes its place in the 1.0 outline |
| 2.0 | 1.2 GHz (833 ps), 1.0 outline and pins | signed off | 27d3422 | as 1.0 |
| 3.0 | 1.0 GHz, compact outline, 19,716 um2 | signed off | 27d3422 | as 1.0 |

The three releases are signed off by one `make release` run from a clean
clone of commit 27d3422, with an empty HOME and an empty build folder: it
rebuilt each layout from the RTL to GDS, and the sign-off command with the
release bars and every own check passed. The commits after 27d3422 change
documents only. `signoff lock` passes and `signoff/pending` holds no row. CI: `.ci/run` in
a clean clone of commit f76a877, with an empty HOME and no other run on the
machine, passed 52 of 52 steps in about 15 minutes (05:13 to 05:28 UTC on
2026-12-23); each of its sign-off runs gave SIGNOFF PARTIAL by the command's
own verdict, the lock passing in each.

## Targets and results

Each figure names its run: sign-off checks are those of the release's
recorded sign-off (`runs/signoff.csv`), own checks are make targets.

| Target | Specification | 1.0 | 2.0 | 3.0 | Run |
|---|---|---|---|---|---|
| Core clock `clk` | 1.0 GHz (2.0: 1.2 GHz) | setup +93.8 ps | +35.6 ps at 833 ps | +109.9 ps | sign-off `slack`, SS |
| Hold, every corner | uncertainty 8 ps | +7.0 ps | +6.2 ps | +7.7 ps | sign-off `slack`, FF |
| Scan shift | 100 MHz, 16 chains, every port 4 ns | +5,107 / +7.0 ps | +4,657 / +6.2 ps | +4,482 / +7.7 ps | sign-off `slack`, mode `shift`; `make scan-sim` |
| Port budgets | as the limits state | met, port skew 18.4 ps | met, 14.4 ps (bar 41.7) | met, 16.6 ps (bar 50) | sign-off `sdc`, `clocks` |
| Clock slew, skew | slew 60 ps at TT | 27.3 ps, 29.7 ps | 27.7 ps, 29.7 ps | 27.9 ps, 28.6 ps | sign-off `clocks` |
| Throughput | 832 Gb/s (2.0: 998.4) | 832 Gb/s | 998.8 Gb/s | 832 Gb/s | sign-off `goals`, bench `workload` |
| Result to operand | 3 cycles, every pair | 3 cycles, 468 pairs | same | same | bench `latency` |
| Die | 1.0 and 2.0: 25,200 um2; 3.0: 19,800 um2 | 25,142.8 um2 | 25,142.8 um2 | 19,716 um2 | sign-off `goals` |
| Starting utilization | 1.0: 47%; 3.0: 59% to 61% | 46.9% | 47.0% | 60.1% | `make check-floorplan` |
| Pin edges and order | clusters 0-3 north, 4-7 south, ring east, control west | as specified | 1.0's pins, places unchanged | 1.0's pins, same order per edge | `make check-floorplan`, `make check-views` |
| Static IR drop | 3% per rail | 1.06% / 1.11% | 1.16% / 1.21% | 1.44% / 1.60% | sign-off `ir` (estimate) |
| Power on the workload | recorded | 92.7 mW | 111.0 mW | 92.8 mW | sign-off `power` (estimate) |
| Vt mix | SLVT at most 32% | 0.40% | 0.65% | 0.10% | `make check-vt` |
| Cells, synthesized and placed | at most 60,000 | 29,093, 38,166 | 29,265, 38,217 | 29,219, 38,068 | sign-off `size`, `placement` |
| Layers | nothing above M7 | none | none | none | `make check-gds`, sign-off `routing` |
| DRC, LVS | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| Bench, gate level | every run | 12/12, 24/24 | 12/12, 24/24 | 12/12, 24/24 | sign-off `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | 100%; 30/30, 20/20 | 100%; 29/30, 20/20 | 100%; 30/30, 20/20 | sign-off `coverage`, `mutants` |

The SRAM view is typical only and abstract, and the kit has no layout for it,
so every figure that rests on it (SRAM paths, SRAM power, the IR drop) is an
estimate, and the SRAM is a black box in the GDS. `runs/releases.rst` keeps
the longer account of releases 1.0 to 2.0 and their figures.

## Releases

**All releases: control reset and scan enable.** Each release was laid
out again from the repaired RTL and constraints (`runs/control_reset.rst`).
The `clk` half of the control port now takes the control reset from the
`ctl_clk` half by a four-phase handshake, so a request dropped by a control
reset is never carried out after it and its answer never reaches the port,
and the port takes no request while the `clk` half is in reset
(*Operand network interface*, Resets, which also gives the limit on pulses
that start while the port is still leaving an earlier reset). The shift mode
times `scan_en` against its 4 ns budget. Checked by the bench's directed
`control_reset` parts, which fail on the old RTL, and by `make
check-access-proof` with the control reset pin free, whose bad run fails on
copies that restore the old structure. Open or weak: the proof bounds the
clock ratio (`clk` at least three times `ctl_clk`, or three to four `ctl_clk`
periods long, or both free with pulses apart); nothing checks `clk` slower
than four `ctl_clk` periods.

**3.0, signed off.** The RTL of release 1.1 synthesized afresh at 1.0 GHz
and laid out in a core fixed at 2,919 sites x 449 rows (157.6 x 121.2 um,
die 19,716 um2), with the table pairs in stacks at the west and east sides
and the crossbar at full height between them (*Operand network plan*,
Compact outline). Built by `make final gds OUTLINE=compact` into
`build/compact`. Open or weak: no arrangement met the plan's gate of no
trial-route window above 100% (kept: 106%, 0.4% of the die,
`runs/compact_floorplan.rst`); the four registers that hold test mode are
unscanned (`make held-report OUTLINE=compact`); the control port's exit
bench runs on the RTL only (on the routed netlist `make scan-exit-sweep
OUTLINE=compact` passes 20 of 20 seeds); DRC ran on the deck's sampled
windows.

**2.0, signed off.** The RTL of release 1.1 at 1.2 GHz in the 1.0 outline,
with the 1.0 pins, grid and spare cells (`runs/closure_grade.rst`). It takes
the place of release 1.1 for the 1.0 outline. Open or weak: the four-state
`races` run fails at 833 ps (listed miss, finding 45, `make
bench-four-state BENCH_PERIOD_NS=0.833`); no run forces an exact coincidence
of `clk` and `ctl_clk` edges; the control port's exit bench runs on the RTL
only; the four registers that hold test mode are unscanned (`make
held-report GRADE=1200`); the ring ports carry the margin, +35.6 ps (`make
class-report GRADE=1200`); mutant 26 (bit 2 of lane 13's code stuck at 0 in
its source compare) survives the bench, and the crossbar proof covers the
decode (`make check-xbar-proof-bad`).

**1.1, withdrawn.** 1.0's base layers with the metal-only change
`eco/scan_exit`, last signed off by the release run of afbdba3
(`runs/release_3_0.rst`). On the repaired 1.0 layout the change does not map
onto the spare cells: its patch needs 85 to 3,100 spare gates, depending on
its form, and the one mapping that routed missed 1 ns by 225 ps
(`runs/control_reset.rst`). The ECO flow and the change's files stay in the
tree, outside `make release` and CI, and run at commit afbdba3.

**1.0, signed off.** The block at 1.0 GHz (`runs/release.rst`,
`runs/closure_outline.rst`). Open or weak: the clock trunks' double spacing
rests on `make check-clock-rule`; the one-step scan exit is forbidden and
fails (`make scan-exit-sweep-bad`); DRC runs on the deck's sampled windows.

## Using the repository

You need the installed ASAP7 platform of OpenROAD-flow-scripts, OpenROAD,
Verilator, KLayout, SymbiYosys, Python 3 and the sign-off command `signoff`,
which judges the design and is not part of this repository. The tools that
synthesize, place and route, simulate and check equivalence, their versions
and the steps they run are described in `tools/README.rst`. `build/` holds
every result and is never committed; CI runs `.ci/run`, which calls the test
command `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function sign-off, the bench period checks, the proofs and unit benches with their bad inputs, and each layout of 1.0, 2.0 and 3.0 through placement with its checks, equivalence and early sign-off |
| `make place`, `make final gds` | Synthesis to placement; clock trees, routing, the timing ECO stage, fill, extraction and the GDS |
| `make TARGET GRADE=1200`, `make TARGET OUTLINE=compact` | Any flow, check or report target on release 2.0 (`build/grade_1200`) or release 3.0 (`build/compact`) |
| `make route-trial trial-pictures OUTLINE=compact ARRANGEMENT=NAME` | A floorplan trial of the compact outline (`stacks`, `bands`, `tall`) through a trial global route, with its placement and congestion pictures |
| `make region-table OUTLINE=compact` | Cell area by floorplan region at placement (at most 70%), and the ring station beside its pins |
| `make check-floorplan` | Outline, utilization, macros, pin edges (and for 3.0 rows, sites and pin order against 1.0), spare cells and scan chains |
| `make class-report`, `make timing-report`, `make held-report`, `make grid-report`, `make clock-report` | Setup by path class at each stage; the routed block's timing by mode and corner; the held test mode registers as data; IR and track share; clock arrivals |
| `make eco ECO=NAME` | A metal-only ECO on the spare cells (`eco/README.rst`); no delivered release is built this way, and the flow last ran at afbdba3 |
| `make views`, `make check-views`, `make check-views-bad` | Hand-off views of every built release, read back against their own budgets, and the checks failing on broken views |
| `make signoff`, `make release` | Rebuild every result from a clean checkout, the three delivered releases, the whole sign-off of each and every own check; `release` with the release bars |

The README of earlier releases listed every target; `runs/releases.rst`
keeps that table.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, grid and
  budgets, and the sections of the 1.2 GHz grade and the compact outline
- `doc/interface.rst`: ports, registers, timing and hazards
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration, by release
- `eco/README.rst`: how a metal-only change is made
- `runs/`: the table of runs (`runs/README.rst`) and a record of each run
  that decided something; for release 3.0 `runs/compact_floorplan.rst` and
  `runs/closure_compact.rst`
