Releases in detail
==================

The README gives each release's status in a few lines. This record keeps
the longer account of releases 1.0, 1.1 and 2.0 that the README held until
release 3.0: what each run showed, what each release closes, and its open
and weak items with their reasons and runs. Release 3.0 is recorded in
``closure_compact.rst`` and ``compact_floorplan.rst``.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Clock ``clk``
     - Status
     - Release commit
     - Run that signed it off
   * - 1.0
     - 1.0 GHz
     - signed off
     - b5406bb
     - ``make release`` of b5406bb (``runs/release.rst``); rebuilt byte for byte and signed off again by the release run of 346cdae
   * - 1.1
     - 1.0 GHz
     - signed off
     - 3cc558b
     - ``make release`` of 3cc558b (``runs/release_1_1.rst``); rebuilt byte for byte and signed off again by the release run of 346cdae
   * - 2.0
     - 1.2 GHz (833 ps)
     - signed off
     - 346cdae
     - ``make release`` of 346cdae (``runs/release_2_0.rst``); its row of ``runs/signoff.csv`` written by ``signoff run signoff/opn_1200.toml --record`` on the same commit

Three releases of the block exist. Release 1.1 is release 1.0's base layers
with the metal-only change ``eco/scan_exit``: the same cells in the same
places, the same clock tree and pins, with 41 spare cells rewired and 65
nets routed again. It lets test mode end in the same step as both resets
are asserted, which release 1.0 forbids (*Operand network interface*, Test
mode, gives the rules of each release). Release 2.0 is the 1.2 GHz grade:
the RTL of release 1.1 synthesized afresh at 833 ps and laid out anew in the
1.0 outline, with the 1.0 pin places, grid, clock trunk rule and spare-cell
groups, built by ``make final gds GRADE=1200`` into ``build/grade_1200``
(*Operand network plan*, The 1.2 GHz grade). ``make release`` rebuilds
release 1.0 byte for byte, then the grade, then the change, and signs off
all three with the release bars.

The sign-off's lock holds the project's bench since commit e32dc13, the
bench fix that lets the bench run at any core period (``runs/bench_periods.rst``);
``signoff lock`` passes, and ``signoff/pending`` holds no row.

``make release`` from a clean clone of commit 346cdae, with an empty build
folder and an empty HOME, ran on 2026-12-21 from 15:32 to 18:43 and rebuilt
release 1.0, the grade and release 1.1, each layout byte for byte that of
its recorded sign-off (1.0 also that of the 1.0 release), and gave with the
release bars **SIGNOFF PASS opn: 29 passed**, **SIGNOFF PASS opn_1200: 29
passed** and **SIGNOFF PASS opn-eco-scan_exit: 30 passed**. All 80 of its
steps passed, every own check of the three releases among them: the bench
period checks, the proofs and their bad inputs, the unit benches, and the
grade's hand-off views read back against its own budgets with its abstract
equal to 1.0's (``runs/release_2_0.rst``). ``signoff run
signoff/opn_1200.toml --record`` on the same commit gave **SIGNOFF PASS
opn_1200: 28 passed** and wrote the grade's row of ``runs/signoff.csv``
unchanged. Later commits change documents, and rename the four-state bench
target (commit 5d2045d), which the run does not call.

A CI run (``.ci/run``) in a clean clone of commit 5d2045d, the last commit
that changes code, with an empty HOME and no other run on the machine,
passed 44 of 44 steps in 17 minutes 47 seconds, against the aim of 20
minutes; each of its five sign-off runs gave SIGNOFF PARTIAL by the
command's own verdict, the lock passing in each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Run
   * - Clock ``clk``
     - 1.0 GHz
     - 1.0 GHz
     - 1.2 GHz (833 ps)
     - limits
   * - Setup, functional mode, SS
     - +97.4 ps
     - +97.4 ps
     - +19.1 ps
     - sign-off ``slack``
   * - Hold, functional mode, FF
     - +0.9 ps
     - +0.7 ps (same input port path)
     - +7.8 ps
     - sign-off ``slack``
   * - Scan shift, setup SS and hold FF
     - +744.7 ps, +0.9 ps
     - +744.7 ps, +0.7 ps
     - +529.4 ps, +7.8 ps
     - sign-off ``slack``
   * - Clock slew (TT), port skew (SS)
     - 27.7 ps, 15.3 ps
     - 27.7 ps, 15.3 ps
     - 24.8 ps, 16.2 ps (bar 41.7 ps)
     - sign-off ``clocks``
   * - Clock skew, mean latency (SS)
     - 32.1 ps, 225 ps (flow)
     - as 1.0
     - 34.2 ps, 206.2 ps
     - sign-off ``clocks``, ``make clock-report``
   * - Static IR drop
     - 1.01% VDD, 0.98% VSS
     - 1.01% VDD, 0.98% VSS
     - 1.30% VDD, 1.32% VSS (SRAMs at 2.4 mW)
     - sign-off ``ir``
   * - Power on the workload
     - 92.5 mW
     - 92.5 mW
     - 110.9 mW
     - sign-off ``power``
   * - SLVT share
     - 0.17%
     - 0.17%
     - 0.89% (348 cells)
     - ``make check-vt``
   * - Cells, synthesized and placed
     - 29,771, 38,571
     - 29,596, 38,571
     - 29,886, 38,898
     - sign-off ``size``, ``placement``
   * - Die, utilization at start and final
     - 25,142.8 um2, 47.0%, 53.7%
     - as 1.0
     - 25,142.8 um2, 47.0%, 53.9%
     - sign-off ``goals``, ``make check-floorplan``
   * - Throughput
     - 832 Gb/s
     - 832 Gb/s
     - 998.8 Gb/s
     - sign-off ``goals``
   * - DRC, LVS
     - clean
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Timing exceptions
     - 14 over 538 endpoints
     - 15 over 546 (case analysis on the six new registers)
     - 15 over 548
     - sign-off ``exceptions``
   * - Bench and gate-level runs
     - 12 of 12; 24 of 24
     - 12 of 12; 24 of 24
     - 12 of 12; 24 of 24, at 833 ps with the fixed bench
     - sign-off ``bench``, ``gatesim``
   * - Coverage, mutants
     - 100% lines and branches; 30 of 30 and 20 of 20
     - 100%; 29 of 30 and 20 of 20, the survivor killed by ``make check-held-proof-bad``
     - 100%; 28 of 30 and 20 of 20 at 833 ps, the survivors killed by ``make check-held-proof-bad`` and ``make check-xbar-proof-bad``
     - sign-off ``coverage``, ``mutants``; ``runs/bench_periods.rst``
   * - Frozen against 1.0
     - 
     - placement, base layers, clock tree, pins, outline, ports unchanged; no cell added or moved; 65 nets routed again
     - a new layout; outline, pin places, grid and spare groups of 1.0
     - sign-off ``frozen``, ``goals``, ``make check-views``
   * - Spare cells used
     - 0 of 624
     - 41 of 624 (6 flops, 35 gates); no ``ctl_clk`` flop left
     - 0 of 624
     - ``runs/eco_scan_exit.rst``
   * - Scan exit in one step, 20 seeds x 36 phases
     - fails every seed
     - passes every seed: 0 SRAM enables, 0 words changed, 0 false acknowledges
     - passes every seed, the same counts
     - ``make scan-exit-sweep(-bad)``
   * - Equivalence
     - netlist = RTL
     - ECO netlist = patched RTL, test_mode free
     - routed netlist = RTL of 1.1
     - ``make eco ECO=scan_exit``, ``make ci-equiv GRADE=1200``, sign-off ``rtl``

The 2.0 figures are those of the grade's sign-off in the release run of
commit 346cdae, whose 17 recorded figures equal the grade's row of
``runs/signoff.csv`` (its ``record`` check passed); the run with ``--record`` on
the same commit wrote that row again unchanged. The 1.0 and 1.1 figures
come from their recorded sign-offs (``runs/signoff_record.rst``,
``runs/eco_scan_exit.rst``), against whose rows the same release run's
``record`` checks passed.

**Release 2.0, signed off.** What 2.0 closes: the block at 1.2 GHz. It
meets every check of its locked limits at 833 ps with no RTL change and no
fix of a path, in a layout whose 1,586 pins, size and grid equal those of
release 1.0 (``runs/closure_grade.rst``). The released bench had stopped in
its ``test_mode`` run at the grade's clock (``doc/design_review.rst`` finding
34); the bench fix of commit e32dc13 places the release of the control
reset between the last ``clk`` edge and the take at any core period, checks
that no ``clk`` edge lies between, and keeps time in 1 fs steps, so the
bench, the gate-level runs and the power workload run at exactly 833 ps.
``make check-bench-periods`` passes the ``test_mode`` run in three seeds at
every period from 0.70 to 1.10 ns and at 0.833 ns, where the released
bench fails; every run of both releases passes in three seeds at those 22
periods; and at 1.0 ns every run gives the same log with the fixed bench as
with the released one (``runs/bench_periods.rst``). The release run above
ran all of these.

What stays open or weak in 2.0, each with its reason and the run that
shows it:

- Listed miss, finding 45: in the four-state simulator the ``races`` run
  fails at 0.833 ns (and at 0.80, 0.86 and 0.90 ns, not at 1.0 ns), with
  the released bench as with the fixed one: after a load that a racing core
  reset refused, it reads back a table word that no load ever wrote, which
  is X in four states, and fails on X in ``ctl_rdata``. The design refuses
  the load as allowed; the bench relies on unwritten SRAM words reading 0,
  as they do in the two-state runs of the sign-off, which pass. A fix
  belongs to the bench's next change. Run: ``make bench-four-state
  BENCH_PERIOD_NS=0.833`` (``runs/bench_periods.rst``).
- Clock edge coincidences: at the grade's clock the control clock drifts
  against ``clk`` (4 ps a control cycle), so its edges pass within any
  distance of ``clk`` edges. The bench places every reset change that it
  times from the phase by the core clock's own steps, and ``make
  check-bench-periods-all`` runs every run at 22 periods, but no run forces
  an exact coincidence of the two clocks' edges (``runs/bench_periods.rst``).
- The access-bus proof's assumption: ``make check-access-proof`` holds the
  control reset pin high after its first reset, and ``make
  check-access-proof-bad`` shows it failing with the pin free, where a
  control reset drops a request in flight and the ``clk`` side can issue the
  old operation with the next word. The interface leaves that case open
  (finding 50, ``runs/mutant_review.rst``).
- The control port's exit bench runs on the RTL only: ``make
  check-ctl-exit`` forces shifted values into the port's RTL registers; on
  the routed grade netlist only the scan exit sweep (``make scan-exit-sweep
  GRADE=1200``, 20 seeds, 0 false acknowledges) covers the one-step exit.
- The six registers that hold test mode after its end are in no scan chain
  (``flow/unscanned.txt``), so scan capture tests neither them nor the faults
  that only other values of them would show; the scan exit sweep, the
  four-state simulation, the proofs and equivalence cover their function.
  Timed as data they keep +208.6 ps of setup and +27.4 ps of hold (``make
  held-report GRADE=1200``); *Operand network integration notes* (The 1.2
  GHz grade) says what a test program must know of them.
- The ring ports take the margin: the worst setup path is ``ring_in_tag[3]``
  through the tag compare into ``u_ring.ext_valid_q`` at +19.1 ps, behind four
  to seven hold buffers on each ring input, with the ring link fixed at
  300 ps (sign-off ``slack``, ``make class-report GRADE=1200``). The worst hold,
  +7.8 ps, is on ``scan_in[15]`` into a control port register.
- The SRAM view is typical only and abstract, so the SRAM paths, the SRAM
  power (2.4 mW a macro added by the limits) and the IR drop of 1.30% and
  1.32% are estimates (sign-off ``power``, ``ir``).
- At 833 ps the sign-off's mutant draw leaves mutant 27 alive: bit 2 of lane
  13's code stuck at 0 at its compare with source 16, so that the reserved
  code 20 selects source 16 (at 1.0 ns a random schedule word of
  ``control_reset`` caught it), and mutant 20 in the held test mode logic.
  ``make check-xbar-proof-bad`` and ``make check-held-proof-bad`` fail on them.
- The flow's own extraction and timing of the grade run in OpenROAD, as
  sign-off's do, because the router's extraction and its timer differed
  from sign-off's (``tools/README.rst``); release 1.0 keeps its flow.

**Release 1.1, signed off.** ``make release`` from a clean checkout of commit
3cc558b rebuilt release 1.0 with a netlist and DEF byte for byte those of the
1.0 release, built the change on it with a netlist and DEF byte for byte those
of its recorded sign-off, and gave **SIGNOFF PASS opn: 29 passed** and
**SIGNOFF PASS opn-eco-scan_exit: 30 passed**, both with the release bars and
nothing pending, and 37 of 37 own-check steps passed (``runs/release_1_1.rst``).
The 1.1 figures above come from that run and from the recorded sign-off of
the change (``runs/eco_scan_exit.rst``). Later commits change documents, and
let ``make views`` and ``make check-views`` cover release 1.1 as well, which a
clean clone then ran with both sets of views read back
(``runs/release_1_1.rst``). ``make signoff`` runs the same steps without the
release bars and was not run separately. A CI run in a clean clone of the
last code commit passed 17 of 17 steps.

What 1.1 closes: the loose scan exit of release 1.0. The exit in one step
passes on the routed 1.1 netlist at every phase and seed tried and still
fails on the 1.0 netlist, whose rule stays as it was
(``runs/eco_scan_exit.rst``, ``doc/design_review.rst`` finding 28).

What stays open or weak in 1.1, beside the 1.0 list below:

- Hold at FF is met by 0.7 ps at sign-off on the same input port path as in
  1.0 (0.9 ps there); the router moved four neighbouring nets and the path's
  extraction changed by that much.
- The six new registers are in no scan chain, and in test mode the OR with
  ``test_mode`` masks them at every gate they drive, so scan capture tests
  neither them nor the inputs of the patch gates that they drive. Their
  function is covered by the scan exit sweep, the four-state simulation, the
  bench on the patched RTL, the proofs of ``make check-held-proof`` and the
  equivalence proof, not by scan test.
- Their fall is sampled from an asynchronous pin. The plan argues that a
  metastable ``held`` cannot change the reset or the SRAM hold; a false
  acknowledge would need ``test_mode`` to fall inside the setup and hold
  window of a ``ctl_clk`` edge while three shifted values line up, which
  zero-delay simulation cannot show.
- ``ctl_rdata`` is not held at 0 in the first ``ctl_clk`` cycle after the exit
  in one step (read it only with ``ctl_ack``); ``opd_*`` and ``ring_out_*`` show
  shifted values until the first ``clk`` edge.
- Both spare flops on ``ctl_clk`` are used, one 104 um from its logic, so a
  later change that needs a ``ctl_clk`` register has no spare flop for it.
- The functional-mode constraints hold the six new registers at 0 (proven
  from the fifth edge after test mode), so the sign-off times none of their
  paths; ``make eco-report`` times them as data and finds at least 254 ps of
  setup and 34 ps of hold at 1 ns.

Status of release 1.0
---------------------

**Release 1.0, signed off.** ``make release`` from a clean checkout of commit
b5406bb rebuilt every result (layout, GDS and views, with a netlist and DEF
byte for byte equal to those of the recorded run), ran the sign-off with its
release bars and gave **SIGNOFF PASS opn: 29 passed**, with nothing pending,
and all 26 steps of the project's own checks passed, the metal-only ECO flow
on its trial change included (``runs/release.rst``, ``runs/own_checks.rst``).
Later commits change documents only. A CI run in a clean clone passed 12 of
12 steps.

The RTL is frozen at commit 3da6505. No report, review or failing test since
has called for an RTL change. After the first sign-off the block was closed
again at its frozen outline, against limits that add a goal on the die area:
the clock trunks regained a non-default rule of double spacing, 48 groups of
spare cells were placed for metal-only fixes, both resets are held inactive
in shift mode, and the flow ends with a timing ECO stage on the routed
database, which passed the closed layout on unchanged
(``runs/closure_outline.rst``). The two mutants that no port showed are now
caught, after the specification settled when each SRAM is enabled and the
cycle in which the core carries out a control request. Three reviews of the
plan and the layout are entered in ``doc/design_review.rst`` (findings 1 to
27).

Known weaknesses:

- Hold at FF is met by 0.9 ps at sign-off, on an input port into its R1
  register behind a clock gate. The flow reads 10.1 ps on the same path,
  because sign-off takes its port reference from a register whose early
  arrival is 6 ps sooner and extracts the input net with 1.5 fF less. The
  flow's hold margin did not cover that gap.
- Sign-off holds the clock trunks to the LEF's spacing only. Their double
  spacing rests on the router and on ``make check-clock-rule``, which measures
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
  tell which strobe takes it, so that part of the ``races`` run checks each
  table's bank at the ports rather than every operand.
- Release 1.0 only: a scan exit that lowers ``test_mode`` together with the
  resets enabled and wrote SRAMs in every seed tried (20 of 20 seeds fail
  ``make scan-exit-sweep-bad``). The 1.0 interface forbids that order, and
  release 1.0 relies on the tester to keep it. Release 1.1 removes it.
- DRC ran on the deck's sampled windows (54 of 266), and the SRAM is a black
  box in the GDS.

Commands of releases 1.0 to 2.0
-------------------------------

The README listed these targets up to release 2.0; each still works.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command: function sign-off (lock, bench, coverage, mutants; every sign-off run judged by the command's own verdict), the bench period checks, the crossbar, command-table, access-bus, register-file and SRAM-hold proofs and the control port's unit benches, flow through placement with its checks, equivalence, early sign-off, the floorplan, spare-cell, scan and Vt checks, release 1.1 at the source level (its bench, its proof and the 1.0 model failing its bench), and the 1.2 GHz grade through placement with the same checks and its bench at 833 ps
   * - ``make bench``
     - The self-checking testbench, every run
   * - ``make check-bench-periods``
     - The ``test_mode`` run of release 1.1 in three seeds at every core period from 0.70 to 1.10 ns (20 ps steps) and at 0.833 ns; ``check-bench-periods-bad`` requires the released bench to fail at 0.833 ns; ``check-bench-periods-all`` runs every run of both releases in three seeds at those periods
   * - ``make check-bench-same``, ``make check-bench-checks-bad``
     - The fixed and the released bench at 1.0 ns, run by run (verdicts, FIGURE lines and every other line), with its bad input ``check-bench-same-bad``; the bench's own reset timing checks and period guard failing on a bench that breaks them
   * - ``make check-xbar-proof``, ``make check-xbar-proof-bad``
     - Proof that every source code on every crossbar lane selects its source's valid bit, and a reserved code none, and its failure on the mutant that survived the grade's bench
   * - ``make check-table-proof``, ``make check-table-proof-bad``
     - Proof, on each of the nine command tables, that an access to the running bank or a load into the armed bank is refused and neither writes nor returns a word, and that an accepted one writes or returns the last accepted load; its failure on the eleven table survivors of the mutant review draws and two more faults (``runs/mutant_review.rst``)
   * - ``make check-ctl-flags``, ``make check-ctl-flags-bad``
     - Unit bench of the control port (releases 1.0 and 1.1): each of the eleven flags alone raises ``ctl_irq`` within four ``ctl_clk`` cycles, reads back alone and lets it fall once cleared; its failure on the review draws' mutants that cut flag 5, 7 or 8 from its synchronizer
   * - ``make check-ctl-exit``, ``make check-ctl-exit-bad``
     - Unit bench of release 1.1's control port in the one-step exit from test mode: with values that a shift could leave written into its registers, ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` stay 0 from the fall of ``test_mode`` until the control reset pin rises, at 40 phases; its failure on the review draw's survivor in the ``quiet`` term
   * - ``make check-access-proof``, ``make check-access-proof-bad``
     - Proof, on the control port of releases 1.0 and 1.1 with both clocks free, that the review draw's survivor in ``acc_upper``'s update (loading without an issue) gives the tables the same word in every cycle with ``acc_valid``, and that the access bus then names no table above 8, while the control reset pin stays high after its first reset; its failure on a copy of each release whose ``acc_upper`` takes other bits, on a decode that lets table 9 through, and with that reset pin free (``runs/mutant_review.rst``)
   * - ``make check-regfile-proof``, ``make check-regfile-proof-bad``
     - Proof that a register file's write port with a reserved or "none" lane code writes no entry and one with a named source writes its entry; its failure on the review draw's survivor that lets code 18 write, and on a write to the neighbouring entry
   * - ``make check-sram-hold-proof``, ``make check-sram-hold-proof-bad``
     - Proof, on the whole block of releases 1.0 and 1.1, that ``test_mode`` = 1 holds the chip enable of all eighteen SRAMs low from any state; its failure on the review draw's survivor in table 7's bank 0
   * - ``make check-hazards``
     - RTL copies with the reviewed control hazards and the two formerly surviving mutants, each of which its bench run must fail
   * - ``make place``
     - Synthesis, floorplan, scan insertion, spare cells and placement
   * - ``make final gds``
     - Clock trees, routing, the timing ECO stage, fill, extraction and the GDS
   * - ``make TARGET GRADE=1200``
     - Any flow, check or report target on the 1.2 GHz grade (release 2.0), in ``build/grade_1200``
   * - ``make class-report``, ``make timing-report``, ``make held-report``
     - The worst setup slack by path class at each stage; the routed block's timing by mode and corner; the held test mode registers timed as data (with ``GRADE=1200``)
   * - ``make eco ECO=NAME``
     - A metal-only ECO from the patches in ``eco/NAME`` onto the spare cells, with its equivalence check (``eco/README.rst``); ``make eco ECO=scan_exit`` builds release 1.1
   * - ``make eco-views ECO=NAME``, ``make eco-check-views ECO=NAME``
     - The hand-off views of an ECO's layout, and their read-back
   * - ``make eco-report ECO=NAME``
     - The worst path through each net that an ECO created, its rerouted nets and the spares left
   * - ``make scan-exit-sweep SCAN_NETLIST=...``
     - Shift, then leave test mode in one step at 36 phase pairs, seeds 1 to 20; ``scan-exit-sweep-bad`` requires every seed to fail
   * - ``make check-held-proof``, ``make check-held-proof-bad``
     - Proof that release 1.1's held test mode is 0 in operation and its resets act without a gap, and its failure on two bad copies
   * - ``make views``
     - Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, of release 1.0, of release 1.1 once its ECO is built, and of release 2.0 once its layout is built (``make grade-views`` writes those alone)
   * - ``make signoff``
     - Rebuilds every result from a clean checkout, release 1.0, release 1.1 and release 2.0, runs the whole sign-off of all three and the project's own checks
   * - ``make release``
     - The same, with the sign-off's release bars, under which nothing may be pending
   * - ``make check-floorplan``, ``make check-clock-rule``
     - Floorplan, scan chains, the registers listed as unscanned and spare cells; spacing of the clock trunks
   * - ``make check-unscanned-bad``
     - A chain flop made plain, a list that names a chained register and, on the grade, a list that misses one of the six, each of which the floorplan check must fail
   * - ``make exception-report``
     - Endpoints under each timing exception, by mode
   * - ``make check-views``
     - Reads every hand-off view of the three releases back with the tool that a chip team would use for it, each against its own budgets, and compares the grade's abstract with 1.0's

``make views`` writes the hand-off views of release 1.0 into ``build/views`` from
the signed-off database, those of release 1.1 into
``build/eco/scan_exit/views`` from the ECO database once ``make eco
ECO=scan_exit`` has built it (``make eco-views ECO=scan_exit`` writes them
alone), and those of release 2.0 into ``build/grade_1200/views`` once ``make
final gds GRADE=1200`` has built it, with the same scripts; the 1.1 and 2.0
constraints also hold the six registers that hold test mode at 0 in
functional mode. ``make check-views`` reads the three sets back, building the
ECO database first where it is missing and failing where the grade's layout
is missing, each against the period, port budgets and bounds that
``flow/opn.sdc`` gives its release: the netlist and SPEF in
OpenSTA (linked, every loaded net annotated, timed in both modes), the SDC of
each mode on that netlist (no unmatched object, every port budget as the
limits state), the Liberty models at SS, TT and FF (pins and arcs against the
netlist, and at SS the budgets met and each port within 20 ps of the
netlist's timing), the LEF abstract in OpenROAD (size, pins on their edges
and layers, obstructions through M7, supply pins on M7) and the GDS in
KLayout (top cell, outline, nothing above M7, the SRAM an empty cell). For
the grade it also compares the LEF abstract with release 1.0's, pin by pin
(size, names, layers and shapes). TT and
FF timing of the models against the netlist, and the LEF pins against the GDS
pin shapes, are not checked (``doc/integration.rst``, section Views).
