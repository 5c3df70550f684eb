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
cells.

![Routed layout](runs/layout.png)

## Targets and results

The figures come from the full sign-off run that recorded `runs/signoff.csv`
(`runs/signoff_record.rst`), on the routed block with its clock rule and
spare cells, unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz | setup slack +97.4 ps (SS), +161.4 ps (TT), +194.8 ps (FF) | sign-off `slack` |
| Hold, every corner | uncertainty 8 ps | +0.9 ps (FF), +7.7 ps (TT), +15.7 ps (SS) | sign-off `slack` |
| Control clock `ctl_clk` | 100 MHz, asynchronous | met; crossings by synchronizer and held data | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz, 16 chains | setup +744.7 ps (SS), hold +0.9 ps (FF); every chain shifts | sign-off `slack`, `make scan-sim` |
| Port budgets | as the limits state | met in both modes, port skew 15.3 ps | sign-off `sdc`, `clocks` |
| Throughput | 26 word moves a cycle, 832 Gb/s | 26.00 moves a cycle, 832 Gb/s | bench run `workload` |
| Result to operand | 3 cycles for every pair | 3 cycles for all 468 pairs | bench run `latency` |
| Outline | 1.3:1 at 47% starting utilization, die at most 25,200 um2 | 178.3 x 137.2 um core (1.30:1), 47.0% (47.3% with spare cells), die 25,142.8 um2 | `make check-floorplan`, sign-off `goals` |
| Pin edges | clusters 0-3 north, 4-7 south, ring east, control west | as specified | `make check-floorplan` |
| Vt mix | SLVT at most 32% of cells | 0.17% | `make check-vt` |
| Layers | no shape or via above M7 | none in the LEF, the routing or the GDS | `make check-platform`, `make check-gds`, sign-off `routing` |
| Static IR drop | at most 3% per rail, SRAMs at 2.0 mW | 1.01% VDD (7.1 mV), 0.98% VSS, estimate | sign-off `ir` |
| Power | | 92.5 mW on the workload, SRAMs 62.9 mW (estimate) | sign-off `power` |
| Grid track share | recorded | M1 17.2%, M2 9.3%, M3 0.6%, M4 1.3%, M5 8.8%, M6 7.3%, M7 12.2%, beside 1.38% VDD and 1.40% VSS of own estimate | `make grid-report`, `runs/track_share.rst` |
| Clock slew | 60 ps at TT | 27.7 ps; skew 32.1 ps | sign-off `clocks` |
| Clock trunks | non-default rule | double spacing on M4 to M7 on 37 trunk nets, kept everywhere | `make check-clock-rule` |
| Spare cells | for metal-only fixes | 48 groups, 624 cells, 75.6 um2 | `make check-floorplan` |
| DRC, LVS | no error beyond a stock block's | clean (SRAM as a black box) | sign-off `drc`, `lvs` |
| Cells | planned 60,000 at most | 29,771 synthesized, 38,571 placed with the spare cells | sign-off `size`, `placement` |

The SRAM view is typical only and abstract, and the kit has no layout for it,
so every figure that rests on it (SRAM paths, SRAM power, the IR drop over the
tables) is an estimate, and the SRAM is a black box in the GDS.

## Status

**Release 1.0, signed off.** `make release` from a clean checkout of commit
b5406bb rebuilt every result (layout, GDS and views, with a netlist and DEF
byte for byte equal to those of the recorded run), ran the sign-off with its
release bars and gave **SIGNOFF PASS opn: 29 passed**, with nothing pending,
and all 26 steps of the project's own checks passed, the metal-only ECO flow
on its trial change included (`runs/release.rst`, `runs/own_checks.rst`).
Later commits change documents only. A CI run in a clean clone passed 12 of
12 steps.

The RTL is frozen at commit 3da6505. No report, review or failing test since
has called for an RTL change. After the first sign-off the block was closed
again at its frozen outline, against limits that add a goal on the die area:
the clock trunks regained a non-default rule of double spacing, 48 groups of
spare cells were placed for metal-only fixes, both resets are held inactive
in shift mode, and the flow ends with a timing ECO stage on the routed
database, which passed the closed layout on unchanged
(`runs/closure_outline.rst`). The two mutants that no port showed are now
caught, after the specification settled when each SRAM is enabled and the
cycle in which the core carries out a control request. Three reviews of the
plan and the layout are entered in `doc/design_review.rst` (findings 1 to
27).

Known weaknesses:

- Hold at FF is met by 0.9 ps at sign-off, on an input port into its R1
  register behind a clock gate. The flow reads 10.1 ps on the same path,
  because sign-off takes its port reference from a register whose early
  arrival is 6 ps sooner and extracts the input net with 1.5 fF less. The
  flow's hold margin did not cover that gap.
- Sign-off holds the clock trunks to the LEF's spacing only. Their double
  spacing rests on the router and on `make check-clock-rule`, which measures
  wires, patches and via pads of the trunks on M4 to M7 against other signal
  and clock nets.
- The spare flops sit on the clock tree and lengthened it by about 24 ps at
  SS, with 8 ps more slew at the registers (41 ps at SS, 28 ps at TT against
  the 60 ps limit).
- The cell count is well below the 51,000 estimate at the largest register
  file allowed, so the planned size was corrected and no logic was added.
- Hold repair needs about four buffers at each input-port register, because
  the platform bars the delay cells.
- While an activation is in flight at a strobe, the reference model cannot
  tell which strobe takes it, so that part of the `races` run checks each
  table's bank at the ports rather than every operand.
- A scan exit that lowers `test_mode` together with the resets enabled and
  wrote SRAMs in every seed tried. The interface forbids that order, and the
  design relies on the tester to keep it.
- DRC ran on the deck's sampled windows (54 of 266), and the SRAM is a black
  box in the GDS.

## Using the repository

You need the installed ASAP7 platform of OpenROAD-flow-scripts, OpenROAD,
Verilator, KLayout, Python 3 and the sign-off command `signoff`, which judges
the design and is not part of this repository. The tools that synthesize,
place and route, simulate and check equivalence, their versions and the
steps they run are described in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function sign-off (bench, coverage, mutants), flow through placement with its checks, equivalence, early sign-off, and the floorplan, spare-cell, scan and Vt checks |
| `make bench` | The self-checking testbench, every run |
| `make check-hazards` | RTL copies with the reviewed control hazards and the two formerly surviving mutants, each of which its bench run must fail |
| `make place` | Synthesis, floorplan, scan insertion, spare cells and placement |
| `make final gds` | Clock trees, routing, the timing ECO stage, fill, extraction and the GDS |
| `make eco ECO=NAME` | A metal-only ECO from the patches in `eco/NAME` onto the spare cells, with its equivalence check (`eco/README.rst`) |
| `make views` | Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | Rebuilds every result from a clean checkout, runs the whole sign-off and the project's own checks |
| `make release` | The same, with the sign-off's release bars, under which nothing may be pending |
| `make check-floorplan`, `make check-clock-rule` | Floorplan, scan chains and spare cells; spacing of the clock trunks |
| `make exception-report` | Endpoints under each timing exception, by mode |
| `make check-views` | Reads every hand-off view back with the tool that a chip team would use for it |

`make views` writes the hand-off views into `build/views` from the signed-off
database, and `make check-views` reads each back: the netlist and SPEF in
OpenSTA (linked, every loaded net annotated, timed in both modes), the SDC of
each mode on that netlist (no unmatched object, every port budget as the
limits state), the Liberty models at SS, TT and FF (pins and arcs against the
netlist, and at SS the budgets met and each port within 20 ps of the
netlist's timing), the LEF abstract in OpenROAD (size, pins on their edges
and layers, obstructions through M7, supply pins on M7) and the GDS in
KLayout (top cell, outline, nothing above M7, the SRAM an empty cell). TT and
FF timing of the models against the netlist, and the LEF pins against the GDS
pin shapes, are not checked (`doc/integration.rst`, section Views).

`build/` holds every result and is never committed. CI runs `.ci/run`, which
calls `make ci`.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, grid and
  budgets
- `doc/interface.rst`: ports, registers, timing and hazards, fully enough to
  verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `eco/README.rst`: how a metal-only change is made on the spare cells
- `runs/`: the table of runs and a record of each run that decided something,
  among them `runs/closure_outline.rst`, `runs/eco_trial.rst`,
  `runs/track_share.rst` and `runs/release.rst`
