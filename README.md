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
cells. Four releases share its function: 1.0, its metal-only change 1.1, the
1.2 GHz grade 2.0 in the same outline, and 3.0, the 1.0 GHz part in a
compact outline a fifth smaller.

![Routed layout of release 1.0](runs/layout.png)
![Routed layout of release 3.0, the compact outline](runs/compact_layout.png)

## Status

| Release | Part | Status | Commit | Run that signed it off |
|---|---|---|---|---|
| 1.0 | 1.0 GHz, 25,142.8 um2 | signed off | b5406bb | `make release` of b5406bb (`runs/release.rst`); rebuilt byte for byte and signed off again by the release runs of 346cdae and afbdba3 |
| 1.1 | 1.0 layout with the metal-only scan exit change | signed off | 3cc558b | `make release` of 3cc558b (`runs/release_1_1.rst`); again by the release runs of 346cdae and afbdba3 |
| 2.0 | 1.2 GHz (833 ps), 1.0 outline and pins | signed off | 346cdae | `make release` of 346cdae (`runs/release_2_0.rst`) and the `--record` run on the same commit; again by the release run of afbdba3 |
| 3.0 | 1.0 GHz, compact outline, 19,716 um2 | signed off | afbdba3 | `make release` of afbdba3 (`runs/release_3_0.rst`): all four releases rebuilt byte for byte and signed off with the release bars, 105 of 105 steps; the part's row written by `--record` on 3bfa1ce, which differs in documents only (`runs/closure_compact.rst`) |

`signoff lock` passes and `signoff/pending` holds no row. CI: `.ci/run` in a
clean clone of commit 3622f4d (the last that changes code is 3bfa1ce), with an
empty HOME and no other run on the machine, passed 52 of 52 steps in 17
minutes 6 seconds (aim 20 minutes); each of its six sign-off runs gave
SIGNOFF PARTIAL by the command's own verdict, the lock passing in each.

## Targets and results

Each figure names its run: sign-off checks are those of the release's
recorded sign-off (`runs/signoff.csv`), own checks are make targets.

| Target | Specification | 1.0 | 1.1 | 2.0 | 3.0 | Run |
|---|---|---|---|---|---|---|
| Core clock `clk` | 1.0 GHz (2.0: 1.2 GHz) | setup +97.4 ps | +97.4 ps | +19.1 ps at 833 ps | +33.9 ps | sign-off `slack`, SS |
| Hold, every corner | uncertainty 8 ps | +0.9 ps | +0.7 ps | +7.8 ps | +7.7 ps | sign-off `slack`, FF |
| Scan shift | 100 MHz, 16 chains | +744.7 / +0.9 ps | +744.7 / +0.7 ps | +529.4 / +7.8 ps | +739.2 / +7.7 ps | sign-off `slack`; `make scan-sim` |
| Port budgets | as the limits state | met, port skew 15.3 ps | as 1.0 | met, 16.2 ps (bar 41.7) | met, 18.1 ps (bar 50) | sign-off `sdc`, `clocks` |
| Clock slew, skew | slew 60 ps at TT | 27.7 ps, 32.1 ps | as 1.0 | 24.8 ps, 34.2 ps | 25.1 ps, 30.1 ps | sign-off `clocks` |
| Throughput | 832 Gb/s (2.0: 998.4) | 832 Gb/s | 832 Gb/s | 998.8 Gb/s | 832 Gb/s | sign-off `goals`, bench `workload` |
| Result to operand | 3 cycles, every pair | 3 cycles, 468 pairs | same | same | same | bench `latency` |
| Die | 1.0 and 2.0: 25,200 um2; 3.0: 19,800 um2 | 25,142.8 um2 | as 1.0 | 25,142.8 um2 | 19,716 um2 | sign-off `goals` |
| Starting utilization | 1.0: 47%; 3.0: 59% to 61% | 47.0% | as 1.0 | 47.0% | 60.2% | `make check-floorplan` |
| Pin edges and order | clusters 0-3 north, 4-7 south, ring east, control west | as specified | as 1.0 | 1.0's pins, places unchanged | 1.0's pins, same order per edge | `make check-floorplan`, `make check-views` |
| Static IR drop | 3% per rail | 1.01% / 0.98% | as 1.0 | 1.30% / 1.32% | 1.79% / 1.59% | sign-off `ir` (estimate) |
| Power on the workload | recorded | 92.5 mW | 92.5 mW | 110.9 mW | 93.1 mW | sign-off `power` (estimate) |
| Vt mix | SLVT at most 32% | 0.17% | 0.17% | 0.89% | 0.22% | `make check-vt` |
| Cells, synthesized and placed | at most 60,000 | 29,771, 38,571 | 29,596, 38,571 | 29,886, 38,898 | 29,965, 39,997 | sign-off `size`, `placement` |
| Layers | nothing above M7 | none | none | none | none | `make check-gds`, sign-off `routing` |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| Bench, gate level | every run | 12/12, 24/24 | 12/12, 24/24 | 12/12, 24/24 | 12/12, 24/24 | sign-off `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% and 70% | 100%; 30/30, 20/20 | 100%; 29/30, 20/20 | 100%; 28/30, 20/20 | 100%; 29/30, 20/20 | sign-off `coverage`, `mutants` |

The SRAM view is typical only and abstract, and the kit has no layout for it,
so every figure that rests on it (SRAM paths, SRAM power, the IR drop) is an
estimate, and the SRAM is a black box in the GDS. `runs/releases.rst` keeps
the longer account of releases 1.0 to 2.0 and their figures.

## Releases

**3.0, signed off.** The RTL of release 1.1 synthesized afresh at 1.0 GHz
and laid out in a core fixed at 2,919 sites x 449 rows (157.6 x 121.2 um,
die 19,716 um2), with the table pairs in stacks at the west and east sides
and the crossbar at full height between them (*Operand network plan*,
Compact outline). Built by `make final gds OUTLINE=compact` into
`build/compact`. Closed: the part at 1.0 GHz in 19,716 um2 (goal at most
19,800), with 1.0's pins in their order on every edge, its hand-off views
read back against its own budgets, and every own check of 1.0 and 2.0 on its
layout, each bad input failing (`runs/closure_compact.rst`). Open or weak:
no arrangement met the plan's gate of no trial-route window above 100%
(kept: 106%, 0.4% of the die, `runs/compact_floorplan.rst`); the ring inputs
carry the margin, +33.9 ps, behind hold buffers (`make class-report
OUTLINE=compact`); 4,097 hold buffers against 1.0's 2,754; as in 1.1 and 2.0, the six
registers that hold test mode are unscanned (`make held-report
OUTLINE=compact`), the access-bus proof assumes no control reset during a
request, and the control port's exit bench runs on the RTL only (on the
routed netlist `make scan-exit-sweep OUTLINE=compact` passes 20 of 20
seeds); and DRC ran on 42 of the die's 208 windows. `make release` of
afbdba3 from a clean clone rebuilt all four releases byte for byte and
signed them off with the release bars, every own check passing, in 3 h 0 min
(`runs/release_3_0.rst`).

**2.0, signed off.** The block at 1.2 GHz in the 1.0 outline, with the 1.0
pins, grid and spare cells, and no RTL change (`runs/closure_grade.rst`).
Open or weak: the four-state `races` run fails at 833 ps (listed miss,
finding 45, `make bench-four-state BENCH_PERIOD_NS=0.833`); no run forces
an exact coincidence of `clk` and `ctl_clk` edges; the access-bus proof
assumes no control reset during a request (`make check-access-proof-bad`);
the control port's exit bench runs on the RTL only; the six registers that
hold test mode are unscanned (`make held-report GRADE=1200`); the ring ports
carry the margin, +19.1 ps (`make class-report GRADE=1200`).

**1.1, signed off.** 1.0's base layers with the metal-only change
`eco/scan_exit`: 41 spare cells rewired, 65 nets routed again, so that test
mode may end in the same step as both resets (`runs/eco_scan_exit.rst`).
Open or weak: hold at FF +0.7 ps; the six new registers are unscanned and
their fall is sampled from an asynchronous pin; both `ctl_clk` spare flops
are used.

**1.0, signed off.** The block at 1.0 GHz (`runs/release.rst`,
`runs/closure_outline.rst`). Open or weak: hold at FF +0.9 ps on an input
port; the clock trunks' double spacing rests on `make check-clock-rule`;
the one-step scan exit is forbidden and fails (`make scan-exit-sweep-bad`);
DRC runs on the deck's sampled windows.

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
| `make eco ECO=NAME` | A metal-only ECO on the spare cells (`eco/README.rst`); `make eco ECO=scan_exit` builds release 1.1 |
| `make views`, `make check-views`, `make check-views-bad` | Hand-off views of every built release, read back against their own budgets, and the checks failing on broken views |
| `make signoff`, `make release` | Rebuild every result from a clean checkout, all four releases, the whole sign-off of each and every own check; `release` with the release bars |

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
