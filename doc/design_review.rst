Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pins against the floorplan, timing
across boundaries and corners, clocks, power and the design's hazards),
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then fixed. Finding 15 came up while it was fixed.
Later changes to the architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - ``res_c1_0`` is valid in cycle 10 and invalid in cycle 11. The gated
       valid flop of R1 keeps 1, and a later move delivers the old word as
       valid. X, E and register-file entries fail alike.
     - serious
     - Valid flops are clocked in each cycle and only the 32 data flops are
       gated. O shows zero data when invalid.
     - Bench runs ``latency`` (isolated valid pulses on every source) and
       ``core_reset`` (a core reset while R1 holds a valid word)
   * - 2
     - A bank swap that reaches the core near slot 255 takes effect at that
       wrap or 256 cycles later, depending on the ``ctl_clk`` phase, so arrays
       on the ring can change schedules one iteration apart.
     - serious
     - An activation names its bank, is armed, and is taken at the next
       ``seq_start``.
     - Bench run ``activate`` (activations acknowledged at many ``ctl_clk``
       phases around a wrap)
   * - 3
     - An invalid result left last iteration's valid word in its entry,
       because only valid transfers were written. On the ring, an invalid
       insert left under a good tag, and a station in reset sent tag 0x00
       with zero data, which a neighbour extracted as valid.
     - serious
     - A write happens whenever the lane names a source, and stores the valid
       bit. Tag 0x00 marks the empty slot. The station resets to it and sends
       it for an invalid insert, and an extract never matches it.
     - Bench runs ``regfile`` (invalid results on parked lanes) and ``ring``
       (invalid inserts, an upstream station held in reset)
   * - 4
     - Streaming operands directly through lanes 0 and 1 overwrote live
       entries.
     - minor
     - An operand select that takes lane w directly suppresses write port w.
     - Bench run ``regfile``
   * - 5
     - A 34-bit table word cannot be read back through the 32-bit
       ``ctl_rdata``.
     - minor
     - ``READ_LO`` returns bits 31:0 and latches bits 33:32 for ``READ_HI``.
     - Bench run ``readback``
   * - 6
     - A core reset made bank 0 active, so the next ``seq_start`` ran
       power-up contents, and a load in progress continued into the other
       bank.
     - serious
     - After a core reset a table runs idle words until an activation and a
       ``seq_start``. Loads and reads name their bank, and the running bank
       refuses them.
     - Bench run ``core_reset`` (reset in mid-schedule and in mid-load)
   * - 7
     - A core reset in mid-handshake acknowledged a read with zero data and
       no error, or ran the request twice.
     - serious
     - The core half of the crossing is reset by the control reset,
       synchronized into ``clk``, and answers each request with ``ctl_err``
       while the core is in reset.
     - Bench run ``handshake`` (the core reset moved across each handshake
       phase)
   * - 8
     - A control reset replayed the request still held on the port, loading a
       word with a cleared low half or switching the banks back.
     - serious
     - A staging-loaded bit gates the upper-half write. Activations name the
       bank, so a repeated one is harmless.
     - Bench run ``control_reset``
   * - 9
     - Leaving scan shift with the core reset asserted let the first edge
       write a random word into a table.
     - minor
     - The SRAM chip enables are held low while ``test_mode`` is high and
       during a core reset, and a core reset follows shift.
     - Scan shift simulation of the netlist
   * - 10
     - An asynchronously asserted reset reached synchronous-reset flops
       inside their setup window, so O could show a half-cleared valid
       operand for a cycle.
     - minor
     - Both resets assert and release through two-flop synchronizers.
     - Sign-off crossings check, and bench runs ``core_reset`` and
       ``control_reset`` (resets at random phases)
   * - 11
     - The north table band did not fit. Four columns of 45 um and the ring
       pair need 205 um of a 180 um core.
     - serious
     - Columns of about 38.5 um, and an east strip of about 26 um for the
       ring pair and the station.
     - Floorplan check script and the first placement picture
   * - 12
     - Sign-off adds 2.0 mW to the 2.7 mW of each SRAM's view, so a clocked
       bank counts about 4.8 mW. A grid sized for 2.0 mW reads about 2.4
       times its drop over the tables.
     - serious
     - The grid is sized for about 4.8 mW a clocked bank. The clock of an
       idle bank is gated by its chip enable.
     - Sign-off ir check, with the track-share record
   * - 13
     - One ``ICGx1`` driving the flops of a word gives about 157 ps of clock
       slew at the typical corner, against a limit of 60 ps.
     - minor
     - The gate's drive strength or the tree behind it meets the limit.
     - Sign-off clocks check
   * - 14
     - With a column's three lanes side by side, about 7,400 wires cross the
       edge of the source-bus strip, 94% of its vertical tracks after the
       grid.
     - minor
     - The crossbar is arranged by bit, and a column's lanes are stacked.
     - Global-route congestion report of the first layout
   * - 15
     - A read-back of the running bank collides on the single SRAM port with
       the schedule's read in each cycle.
     - serious
     - Reads of the running bank are refused with ``ctl_err``.
     - Bench run ``readback``

Second review
-------------

A second reading of the plan against the requirements, after the block was
signed off, raised the cases below. Each was turned into a directed bench run
or a scan shift run and run on the design as it stood. They are numbered on
from the first review. Four held without a change. One showed that the
specification left the exit from scan shift too loose, and was fixed there,
with no RTL change. Each directed run was also seen to fail
on an RTL copy that has the hazard (``runs/second_review.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Case
     - Result
     - Fix or reason for none
     - Covered by
   * - 16
     - A read of the armed bank is accepted, and ``seq_start`` makes that
       bank run while the read is on its way. The read then meets the slot
       counter's fetch at the single SRAM port, and either the schedule runs
       the wrong word or the read returns one, both with good parity.
     - held
     - The refusal is judged in the table, in the cycle of the SRAM access,
       against that cycle's banks, and the access bus has no stage between
       the check and the SRAM. The order against the strobe is free and now
       stated in the specification.
     - Bench run ``races``, first part (strobe moved cycle by cycle across
       the flight of reads of the armed bank and of loads into the running
       bank)
   * - 17
     - The tables of one activation take it at different strobes, so some
       run the new schedule and others the old one.
     - held
     - One register holds the activation and drives all nine tables in the
       same cycle, and one registered ``seq_start`` feeds all slot counters.
       The specification now states that every table of the mask changes at
       the same strobe.
     - Bench run ``races``, second part (64 activations of all tables, half
       with strobes in their flight, every table's bank read at the ports in
       every cycle)
   * - 18
     - A core reset right after a load has been answered drops the SRAM write,
       so a word answered as written is missing. A read caught in the same
       way waits forever.
     - held
     - The core answers a load or read only after the table's answer, one
       cycle after the SRAM access, and a core reset before it ends the
       access with ``ctl_err``.
     - Bench run ``races``, third part (core reset moved cycle by cycle
       across the flight of loads and reads, each load read back)
   * - 19
     - Test mode is left with ``test_mode`` lowered as the resets are
       asserted. The reset synchronizers still hold shifted data for two
       edges, so shifted access registers write a table, and the control port
       keeps shifted state that only the control reset clears.
     - fixed
     - The specification now gives the exit order: both resets asserted
       while ``test_mode`` is still 1, ``test_mode`` lowered under them, then
       released. The loose order enabled SRAMs in every seed tried.
     - Scan shift simulation of the routed netlist, which also checks that
       the control port is cleared after the exit
   * - 20
     - An insert that names only lane 24 leaves the other half of the ring
       word open: passed on, zero, or an old lane word.
     - held
     - The specification and the model send the unnamed half as zero with the
       insert's tag, and the station masks it.
     - Bench run ``ring`` (single-word inserts counted and checked)

Closure review
--------------

A reading of the signed-off layout, its worst paths, constraints, flow and
run records, against the locked limits with the frozen outline, raised the
findings below. Each was closed at its cause, and the RTL did not change
(``runs/closure_outline.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Finding
     - Result
     - Fix or reason for none
     - Covered by
   * - 21
     - The clock trees had been rebuilt with no non-default rule, because
       sign-off read ``final.def`` with the kit's full technology, where a
       rule for M1 to M7 does not parse. The design lost its rule to suit a
       reader.
     - fixed
     - Sign-off now reads the layout with the derived M7 technology and the
       views that the flow used. The trunks above the leaf level carry
       double spacing on M4 to M7, and leaf nets keep the default rule.
     - Sign-off ``routing`` and ``slack`` on the ruled layout, and ``make
       check-clock-rule``, since sign-off holds ruled nets to the LEF's
       spacing only
   * - 22
     - The hand-off names ECO scripts, but the layout had no spare cells, so
       a late functional fix could not be made by metal only.
     - fixed
     - 48 groups of 14 cells on an 8 by 6 grid, inputs tied low, outputs
       open, flops clocked and out of the scan chains.
     - ``make check-floorplan`` (spare cells, spare flops out of chains),
       equivalence, the scan shift and four-state simulations, and sign-off
   * - 23
     - An idle bank's SRAM chip enable stuck at 1 clocks and reads that
       macro in every cycle. Only power rises, so no port shows it, and the
       mutant survived.
     - fixed
     - The specification states when each SRAM is enabled: the running bank
       in every cycle from cycle *t* + 3 of its strobe, an idle bank only in
       the cycle of its access, none in a core reset or in test mode. The
       SRAM model counts its enabled edges, and the bench checks the count
       against the model at every ``clk`` edge.
     - Every bench run (mutant caught by ``ring``), and ``make
       check-hazards`` (all enables stuck at 1, one idle bank always enabled)
   * - 24
     - The core half of the control port takes ``ctl_rst_n`` past its
       synchronizer in every mode (the surviving mutant), or through it in
       test mode. It then stops two ``clk`` cycles early and drops an
       activation or flag clear that the core was carrying out, or answers a
       request after a test-mode reset that it should refuse. The interface
       left that latency free.
     - fixed
     - The specification now gives the ``clk`` cycle in which the core
       carries out a request, which decides a core reset's refusal and
       whether a control reset's dropped write took effect, and the edges at
       which the port leaves reset in test mode.
     - Bench runs ``control_reset`` (control reset 0 to 7 ``clk`` edges after
       the take) and ``test_mode`` (``rst_n`` released 0 to 7 edges after the
       take), and ``make check-hazards``
   * - 25
     - Hold from ``rst_n`` and ``ctl_rst_n`` was cut in both modes, although
       in scan shift ``test_mode`` routes both pins past their synchronizers
       to the register reset inputs, where removal is a real check.
     - fixed
     - The test protocol holds both resets inactive through shift. This is
       now stated in the interface and applied as a case analysis in shift
       mode, and the reset bounds hold in functional mode only.
     - Sign-off ``sdc`` and ``exceptions``, and the scan shift simulation,
       which keeps both resets high while it shifts
   * - 26
     - The run recorded 12 exceptions over 8,658 of 33,173 timed endpoints,
       and nothing showed that none was wider than it needed to be.
     - fixed
     - The plan lists each exception with its endpoints and reason. Most of
       the 8,658 were the register reset inputs of finding 25. Sign-off now
       counts 14 exceptions over 538 endpoints.
     - ``make exception-report``, and the sign-off ``record`` check, which
       shows an exception that widens
   * - 27
     - The locked limits fix the outline at RTL freeze with a goal of at most
       25,200 um2 of die, but the floorplan still derived its size from
       whatever netlist entered it.
     - fixed
     - The floorplan stops when its derived core differs from the frozen
       178.308 um x 137.160 um. Spare cells go inside the outline and are not
       counted in the 47%.
     - Sign-off ``goals`` (25,142.8 um2), ``make check-floorplan``
       (utilization with and without the spare cells)

Release 1.1
-----------

The scan exit that release 1.0 left to the tester program was taken up as
the first metal-only change on the signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Finding
     - Result
     - Fix or reason for none
     - Covered by
   * - 28
     - Lowering ``scan_en``, ``test_mode`` and both resets in one step after
       shift, as a test controller that drives them from one register does,
       breaks release 1.0: the reset synchronizers hold shifted values, so
       for up to three edges the resets do not act. On the routed 1.0
       netlist, over 36 exit phases against both clocks in each of seeds 1
       to 20, every seed failed: 106 to 201 SRAM clock edges with chip
       enable per seed, writes in 17 seeds, one loaded word overwritten
       (seed 1), and 17 to 22 acknowledges without a request.
     - fixed in 1.1
     - Each reset synchronizer holds test mode after it ends until it gives
       the pin's value, so the resets act without a gap; the SRAM hold takes
       the held test mode; the port holds ``ctl_ack``, ``ctl_err`` and
       ``ctl_irq`` at 0 while the control reset acts in that window. Made
       on spare cells by ``eco/scan_exit`` (six spare flops, 35 spare gates,
       six rewired pins of the 1.0 reset multiplexers and hold term, and
       the inputs of the three output buffers moved to the new gates). The
       interface gives the exit of each release. Release 1.0 keeps its rule.
     - ``make scan-exit-sweep`` on the 1.1 netlist (20 of 20 seeds pass, 0
       enables, 0 words changed, 0 false acknowledges) and
       ``make scan-exit-sweep-bad`` on the 1.0 netlist (20 of 20 fail); bench
       run ``test_mode`` (six exits in one step at phases of both clocks) on
       the patched RTL, and ``make eco-model-bad`` (the 1.0 model fails it);
       ``make check-held-proof`` (the held registers are 0 in functional
       operation) and its bad copy; the sign-off of ``eco/scan_exit/opn.toml``
       with ``--release``

Release 2.0
-----------

Before the layout of the 1.2 GHz grade began, one reviewer read the
requirements, the grade's limits and the project as released in 1.1, and
worked concrete cases through the grade's budgets, limits and mode changes.
Each finding below changed the grade's limits or plan before its layout, and
*Operand network plan* (section "The 1.2 GHz grade (release 2.0)") gives the
result.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 29
     - The 1.0 outline, the specification's 47% starting utilization and a
       fresh synthesis at 0.833 ns hold together only while the cell area
       moves by under 0.5%, because the floorplan script derives the core
       from the netlist. One more row makes the die 25,244 um2, over the
       goal of 25,200 um2.
     - serious
     - The grade keeps the 1.0 core and die as fixed figures. Its starting
       utilization is recorded and held to the floorplan check's window of
       47% +-1%, and timing closes after placement by sizing and Vt, not by
       a synthesis that adds area.
     - The grade's floorplan check, and sign-off ``goals`` on the grade
   * - 30
     - Ring budgets at 65% of the cycle assume that the link between arrays
       speeds up with the clock. 291.5 + 250 + 291.5 ps makes the 833 ps hop
       only if the 300 ps link becomes 250 ps, so both stations would sign
       off while the hop in the chip missed by 50 ps.
     - serious
     - The ring budgets are 68% (566.5 ps). The link keeps its 300 ps and
       each side of the station register gets (833 - 300) / 2 = 266.5 ps.
       The integration notes give the link's budget.
     - Sign-off ``sdc`` and ``slack`` on the grade
   * - 31
     - Full scan and the six ``held`` and ``after`` registers kept out of
       the chains contradict each other in a new layout. The floorplan check
       fails on any register left unscanned, and the 1.1 registers passed
       only as spare flops. Put into a chain, ``held`` can be a shifted 0 at
       the exit, and the reset gap of release 1.0 comes back.
     - serious
     - The scan step and the floorplan check take the six by an explicit
       list with its reason (``flow/unscanned.txt``), which matches nothing
       in 1.0. Scan coverage is lost for them: scan capture tests neither the
       six nor the inputs of the gates that they drive, which the OR with
       ``test_mode`` masks in test mode. Their function is covered instead
       by the scan exit sweep, the four-state simulation, the bench of
       release 1.1, ``make check-held-proof`` and the equivalence proof.
     - The grade's floorplan check, and ``make scan-exit-sweep`` (seeds 1 to
       20, 36 phase pairs) on the grade's routed netlist
   * - 32
     - The locked design description gives ``clk`` at 1.0 ns, which sign-off
       passes to every bench run, and the power check needs the workload's
       period within 1% of the constraints' 0.833 ns, so it fails on the
       grade.
     - medium
     - The grade has its own design description, made from the locked one
       with ``clk`` at 0.833 ns and every bench run kept, and its sign-off
       configuration names it.
     - Sign-off ``power`` on the grade
   * - 33
     - The 1.0 checks and scripts hold the budgets as fixed figures. The
       views check expects the 1.0 port budgets (400, 450 and 650 ps) and
       would fail on the grade's constraints, and the crossing and reset
       bounds are written as 1,000 ps.
     - medium
     - Port delays, bounds and the budgets that the views check expects come
       from each release's own settings, and the 1.0 build stays byte for
       byte.
     - ``make check-views`` on all three releases, and sign-off
       ``constrained`` and ``crossings`` on the grade

The review also noted two margins that it left to the grade's closure. The
bar for the port registers falls to 41.7 ps (5% of the cycle), and in 1.0
the R1 register of the worst hold path sat about 35 ps from the mean clock
arrival. The SRAM power of 2.4 mW is added to the view's own energy, which
already scales with the clock, so the IR drop figure errs on the safe side.

Findings of the grade's closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure of the grade showed four more faults. Each is entered here with
its failing case, and ``runs/closure_grade.rst`` and ``runs/release_2_0.rst``
give the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 34
     - The bench run ``test_mode`` (seed 11) stops at 0.833 ns in every seed.
       In the part that releases both resets around a request's take, the
       bench waits ``take_time - 0.1 period - now``, which comes out at
       -0.061 ns in round 3, and the simulator stops on a delay into the
       past. The same run passes at 0.8, 0.9 and 1.0 ns. Its cause is the
       phase: wherever 10 ns is not a whole number of half core periods, the
       ``ctl_clk`` edges drift against ``clk`` (4 ps a control cycle at
       833 ps), and a take that falls within a tenth of a period of the last
       ``clk`` edge puts the release in the past. With the released bench,
       ``test_mode`` seed 11 stops at 17 of the 22 periods from 0.70 to
       1.10 ns.
     - serious
     - Fixed in the bench (commit e32dc13). ``release_resets_around_take``
       steps to the last half-period step of the core clock before the take
       and releases a tenth of a period before the take, or half way from
       that step where it is nearer, so the release lies strictly between
       that step and the take at any period, never in the time step of a
       ``clk`` edge, and no wait is negative; where the two are under three
       time steps apart it takes the next ``ctl_clk`` edge. The task checks
       that no ``clk`` edge lies between the release and the take, and that
       the take comes when it expects, and fails the run otherwise. At
       1.0 ns it releases where it did, and every run's log is unchanged.
     - ``make check-bench-periods`` (``test_mode``, seeds 11, 31 and 51, at
       0.70 to 1.10 ns in 20 ps steps and at 0.833 ns: 66 of 66 pass), its
       bad input ``make check-bench-periods-bad`` (the released bench stops
       at 0.833 ns in all three seeds), ``make check-bench-checks-bad`` (the
       task's own check fails on a release with a ``clk`` edge before the
       take), ``make check-bench-same`` (1.0 ns), and the grade's sign-off
       ``bench``, ``coverage``, ``mutants`` and ``gatesim`` at 0.833 ns,
       which pass (12 of 12 runs, 100% of lines and branches, 28 of 30 and
       20 of 20 mutants, 24 of 24 gate-level runs; ``runs/bench_periods.rst``)
   * - 35
     - The flow's hold at the fast corner did not match sign-off's. The
       router's extraction gave small nets about 6% more capacitance, and the
       flow read its constraints before the extracted wires, so the port
       budgets took another reference register (early arrival 115.7 ps
       against sign-off's 120.2 ps). On the grade's first layout the flow
       read +7.8 ps on a result port where sign-off read more than +9 ps.
     - medium
     - The grade extracts its routed stages apart from the DEF as sign-off
       does, reads the SPEF ahead of the constraints, and times its final
       layout in OpenROAD from the DEF. Release 1.0 keeps its flow, so that
       it rebuilds byte for byte.
     - ``make timing-report GRADE=1200`` against sign-off ``slack``: +9.07 ps
       on the same path in both
   * - 36
     - Synthesis of the release 1.1 RTL at 833 ps timed the control reset
       pin into ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` through the term that
       quiets them after the scan exit, found it 3.2 ns over the pin's bound
       and stopped optimizing the control clock. That term is constant in
       functional operation.
     - minor
     - ``flow/held_rtl.sdc`` gives synthesis the case analysis of the six
       held registers by their RTL names and cuts that pin's path to the
       three outputs, for synthesis alone. Sign-off times the netlist with
       the case analysis of ``eco/scan_exit/opn_eco.sdc``.
     - The grade's synthesis log; sign-off ``slack`` and ``exceptions`` on
       the grade
   * - 37
     - The pin placer gave the grade's netlist its own pin places. On the
       first grade layout 1,389 of the 1,586 pins stood elsewhere than in
       release 1.0, by up to 25 um, so the grade's abstract could not take
       the place of 1.0's in the chip.
     - serious
     - The grade's floorplan copies every signal pin of release 1.0, with
       its layer, shape and place, from the 1.0 floorplan and fixes it
       (``flow/pins.tcl``). The relaid grade still meets timing, with 3.5 ps
       less on the ring.
     - ``make check-views``, which compares the grade's LEF abstract with
       1.0's pin by pin: 0 moved

Findings of the bench's period audit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After finding 34, every wait and phase of the bench, the model and the
release 1.1 bench patch that is computed from the core period or from the
phase between ``clk`` and ``ctl_clk`` was listed and judged at every period
from 0.70 to 1.10 ns. ``runs/bench_periods.rst`` has the whole list, with
those that hold as they are; findings 38 to 43 did not hold, or hold only
because of the fix of finding 38, and each is entered with its failing case.
Finding 44 came from the grade's mutants at 833 ps with the fixed bench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 38
     - The bench keeps time in 1 ps steps. At 0.833 ns each half period of
       416.5 ps is rounded to 417 ps, so the grade's bench, gate-level runs
       and power workload ran at 834 ps, and the clock edges slid 0.5 ps a
       half period away from the times that the bench computes from the
       period.
     - medium
     - The bench keeps time in 1 fs steps (commit e32dc13), so every period
       with a whole number of femtoseconds in its half runs exactly, and the
       bench fails at the start on a period whose half is not a whole
       number of steps. Sign-off builds the RTL with its 1 ns/1 ps default,
       as before.
     - ``make check-bench-checks-bad`` (0.8333333 ns refused); the grade's
       sign-off at 0.833 ns
   * - 39
     - ``assert_control_reset_after_take`` places the case "no ``clk`` edge
       after the take" a tenth of a period after the ``ctl_clk`` edge. Where
       the clocks drift, a ``clk`` edge can come first: with the released
       bench, run ``control_reset`` seed 7 fails at 0.98 ns ("a write with
       the control reset 0 clk edges after its take took effect").
     - serious
     - Fixed in the bench (commit e32dc13) as finding 34: a tenth of a
       period after the take, or half way to the next step of the core clock
       where that is nearer, with a check that no ``clk`` edge lies between.
       At 1.0 ns it asserts where it did.
     - ``make check-bench-periods-all`` (``control_reset`` in seeds 7, 27
       and 47 at every period), ``make check-bench-checks-bad``
   * - 40
     - ``wait_clear`` keeps a pin change 5% of a period clear of ``clk``
       edges that it takes at whole multiples of half a period from time 0.
       At 1 ps steps and 0.833 ns the real edges slid from those times by
       0.5 ps a half period, so after about 35 ns (83 half periods) the
       41.7 ps clearance no longer held.
     - medium
     - Holds with the fix of finding 38, which puts every edge at its
       multiple; no change of its own.
     - ``make check-bench-periods-all``
   * - 41
     - ``shift_control_phase`` moves ``ctl_clk`` to 30% to 70% of a half
       period from the ``clk`` edges, which it takes at the same multiples.
       At 1 ps steps and 0.833 ns it placed the control clock against edges
       that were no longer there.
     - minor
     - Holds with the fix of finding 38; no change of its own.
     - ``make check-bench-periods-all`` (``latency``, ``races``)
   * - 42
     - The release 1.1 bench patch lowers ``test_mode`` and both resets at
       six offsets after a ``ctl_clk`` edge, moved by 10 ps where they fall
       within 5 ps of a ``clk`` edge, which it takes at the same multiples.
       At 1 ps steps and 0.833 ns that guard looked at the wrong times.
     - minor
     - Holds with the fix of finding 38; ``eco/scan_exit/tb.patch``
       applies to the fixed bench unchanged.
     - ``make check-bench-periods`` (``test_mode`` with the patch)
   * - 43
     - The control clock's period is 10 ns at every core period, so wherever
       10 ns is not a whole number of half core periods its edges drift
       against ``clk`` and pass within any distance of a ``clk`` edge, the
       same time step included. At 1.0 ns the phase stays where the bench
       set it, 15% to 35% of a period from the edges, which is why the
       failures of findings 34 and 39 showed only at other periods.
     - minor
     - None needed in the design, whose crossings take any phase. The bench
       now places every reset change that it times from the phase by the
       core clock's own steps, and ``wait_clear`` keeps its changes 50 ps
       clear of the control edges from the last one. Exact coincidences of
       the two clocks' edges are rare and not forced by any run.
     - ``make check-bench-periods-all``: every run of both releases in three
       seeds at 22 periods
   * - 44
     - With the fixed bench at 833 ps, the sign-off's mutant 27 survives
       every run: bit 2 of lane 13's source code stuck at 0 at its compare
       with source 16, so that the reserved code 20 selects source 16. The
       bench reaches a reserved code on a given lane only through random
       schedule words, and which words it draws follows the waits that the
       period shapes; at 1.0 ns ``control_reset`` caught the same mutant.
     - minor
     - No design change. ``make check-xbar-proof`` proves that on every
       lane each code selects its own source's valid bit and a reserved
       code none, from any start state; the proof does not cover the data
       bits, which the bench's stamped ``latency`` run checks for every
       real code. The bench still reaches reserved codes at random only.
     - ``make check-xbar-proof``, and ``make check-xbar-proof-bad``, which
       fails on mutant 27
   * - 45
     - A probe in the four-state simulator (``make bench-four-state
       BENCH_PERIOD_NS=0.833``, on the RTL of release 1.0): eleven runs pass
       and ``races`` fails, with 8 errors at 0.833 ns, 14 at 0.80, 12 at
       0.86 and 10 at 0.90 ns, and none at 1.0 ns; the released bench fails
       the same way at 0.833 ns (9 errors). In the ``reset_race`` part a
       load is refused by a racing core reset (``ctl_err``, in both
       simulators alike), and the slot is then read back. No load had
       written that word since power-up, so the SRAM model returns X there
       in four states and 0 in two. The bench fails on X in ``ctl_rdata``,
       also on don't-care bits, and ``READ_HI`` then returns bit 0 as X
       where the model expected 0x2. At 1.0 ns the run passes in four
       states.
     - minor
     - Not a fault of the design: it refuses the load as the interface
       allows and returns the SRAM's own content. The bench reads back
       words that no load wrote, which only a two-state start defines. A
       fix would load every slot that ``reset_race`` may draw before the
       races, which changes what the bench does at 1.0 ns; it is left to the
       bench's next change. The sign-off's two-state runs pass at 0.833 ns,
       on the RTL and on both netlists from three random starts and all
       ones.
     - Listed miss: ``make bench-four-state BENCH_PERIOD_NS=0.833`` fails
       ``races``; ``make bench-four-state`` at 1.0 ns passes. Found with SRAM
       probes in a scratch copy of the bench, in both simulators (not
       committed)
   * - 46
     - CI's sign-off runs fail on the lock while the project's bench is the
       fix that awaits the lock: the early runs always hold the lock check,
       the specification has CI run it with ``design`` and ``bench``, and
       the sign-off refuses any pending row on the lock, ``tool:`` rows
       included ("the lock can't be left open"), although the locked list
       of open items allows any item while the grade closes. A CI run of
       commit f3fa877 failed its two early steps on that item alone.
     - major (process)
     - Closed. The lock was renewed with the bench of commit e32dc13
       (``tb/opn_tb.sv``, SHA-256 7dde6666...), and ``signoff lock``
       passes. Until then the item stood open for a cause in the command:
       in CI a stand-in passed a failed run only if every other check had
       passed and the lock had failed on that bench alone (tried again on
       2026-12-21 with the command's version 1.6d, a plain and a
       ``tool:`` row of ``opn`` were both refused). Commit 346cdae took the
       stand-in out with its call in CI and its bad cases, so every sign-off
       run in CI is judged by the command's own verdict again;
       ``signoff/pending`` holds no row.
     - ``signoff lock``: LOCK PASS, 0 of 8 locked files missing or
       changed; every CI sign-off run passes by its own verdict
       (README, CI line); the release run of ``runs/release_2_0.rst``
   * - 47
     - Review draws of the sign-off's mutants (seeds 2 to 11, on releases 1.0
       and 2.0) left seven survivors in the command tables' access check
       (seeds 8 to 10 four more: ``!refused`` stuck at 1 in table 6's
       access, ``armed_bank`` stuck at 0 in table 1's armed-bank compare,
       and that compare stuck at 0 on tables 1 and 4):
       ``!refused`` stuck at 1 in the access of table 2 and of table 7, so
       that a refused access still reaches the SRAM; ``acc_bank`` inverted
       (table 3) or stuck at 1 (table 1) in the armed-bank compare; that
       compare inverted (table 4) or stuck at 1 (table 8); and bit 3 of
       ``acc_table`` stuck at 0 in table 7's select. The bench checks
       refusals only on the tables and banks that its random runs draw. The
       last needs a table number above 8 on the access bus, which the
       control port's decode is meant never to issue (proven since, with
       the control reset held after its first reset, finding 50). The
       grade's draws also left six survivors in the reset synchronizers'
       hold logic (seeds 4, 5, 6, 8, 9 and 10).
     - minor
     - No design or bench change. ``make check-table-proof`` proves, on
       each of the nine tables and against a reference of the bank state,
       that an access to the running bank or a load into the armed bank is
       refused and neither writes nor returns a word, and that an accepted
       access writes, or returns the last accepted load of its bank and
       slot (slots 0 to 3, from any start state after the first core reset,
       in functional mode). The schedule's reads are not covered there. The
       six hold-logic survivors fail the reset-continuity proof.
     - ``make check-table-proof``; ``make check-table-proof-bad`` fails on
       the eleven survivors and two more faults; ``make
       check-held-proof-bad`` on the six hold-logic survivors
       (``runs/mutant_review.rst``)
   * - 48
     - Review draws (seeds 3 and 6, releases 1.0 and 2.0) left flags 5 and
       7 cut from their synchronizers surviving (a first stage stuck at 0,
       or the reset condition inverted, in the second stage's logic): the
       bench never sets the parity flag of one table alone and waits for
       ``ctl_irq``.
     - minor
     - No design or bench change. The unit bench
       ``tests/unit/ctl_flags_tb.sv`` drives the control port alone and,
       for each of the eleven flags on its own, checks that ``ctl_irq``
       rises within four ``ctl_clk`` cycles, that ``FLAGS`` reads that flag
       alone, and that ``ctl_irq`` falls after a write of 1 clears it.
     - ``make check-ctl-flags`` (11 of 11 on releases 1.0 and 1.1); ``make
       check-ctl-flags-bad`` fails on copies with flag 5, flag 7 or flag 8
       cut (flag 8: the survivor of seed 9, its second stage stuck at 0)
   * - 49
     - The grade's review draw of seed 6 left ``~test_mode`` inverted in
       the port's ``quiet`` term surviving: it unmasks ``ctl_ack``,
       ``ctl_err`` and ``ctl_irq`` from the fall of ``test_mode`` to the
       next ``ctl_clk`` edge in the one-step exit, where a shift may have
       left a 1 in those registers. The bench's exits at 833 ps did not
       meet that case.
     - minor
     - No design or bench change. The unit bench
       ``tests/unit/ctl_exit_tb.sv`` drives release 1.1's port alone,
       writes values that a shift could leave into its registers (the RTL
       has no scan chains), and lowers ``test_mode`` with both reset pins
       low at 40 phases against ``ctl_clk``; the three outputs must stay 0
       until the control reset pin rises. It runs on the RTL, not on the
       scanned netlist.
     - ``make check-ctl-exit`` (40 of 40); ``make check-ctl-exit-bad``
       fails on the mutant copy
   * - 50
     - The review draw of seed 7 (releases 1.0 and 2.0) left ``issue``
       inverted as the condition of ``acc_upper``'s update surviving.
     - minor
     - No design or bench change. ``make check-access-proof`` proves it
       equivalent where it can be seen: with both clocks and every other
       input free, from any start state after one control reset, in
       functional mode, the port's ``acc_upper`` equals the mutant's
       register (modelled beside it from ``issue`` and ``request_wdata``)
       in every cycle with ``acc_valid``, the only cycles in which a table
       takes ``acc_wdata``; on releases 1.0 and 1.1, with the control reset
       pin free since the repair of finding R1.
     - ``make check-access-proof`` (releases 1.0 and 1.1, six runs, about
       2.5 minutes); ``make check-access-proof-bad`` fails on a copy of each
       release whose ``acc_upper`` takes ``request_wdata[2:1]``. The same
       proof shows that ``acc_table`` never names a table above 8 in a cycle
       with ``acc_valid`` (property ``table_number``), so the seed-4 survivor
       in table 7's select (finding 47) is equivalent at the top level; the
       bad run of a decode that lets table 9 through fails
       there
   * - 51
     - The review draw of seed 8 (releases 1.0 and 2.0) left bit 0 of the
       constant 18 inverted in lane 0's compare of register file 5
       surviving: the reserved lane code 18 then writes an entry (invalid,
       from the lane that names no source). The bench draws a reserved code
       in 12% of its random source codes, code 18 itself in about 1%, and
       the runs of that draw did not read such an entry back before it was
       written again on register file 5 (what the survivor shows; not
       measured further).
     - minor
     - No design or bench change. ``make check-regfile-proof`` proves, on
       the register file alone with every input free, from any state after
       the first core reset, that a write port whose lane code is reserved
       or "none" writes no entry and that one whose code names a source
       writes the entry of its address unless an operand takes that lane
       directly.
     - ``make check-regfile-proof``; ``make check-regfile-proof-bad`` fails
       on the survivor and on a write to the neighbouring entry
   * - 52
     - The review draw of seed 9 (releases 1.0 and 2.0) left ``test_mode``
       stuck at 0 in the hold term of table 7's bank 0 surviving, so that
       only the core reset holds that SRAM: in test mode with the core
       reset released at the pin, scan shift could write it. The bench's
       ``test_mode`` run names no access to that bank in that window.
     - minor
     - No design or bench change. ``make check-sram-hold-proof`` proves, on
       the whole block of release 1.0 and of release 1.1, with a check
       bound into the top, that ``test_mode`` = 1 holds the chip enable of
       each of the eighteen SRAMs low whatever every other input and
       register holds.
     - ``make check-sram-hold-proof`` (about 11 s a release); ``make
       check-sram-hold-proof-bad`` fails on the survivor

Review of the compact outline (release 3.0)
-------------------------------------------

Findings C1 to C5 are those of *Design review of the operand network plan*,
section "Review of the compact outline (release 3.0)", which read the
requirements, the plan's compact outline and the compact limits against
release 1.0's run records before the layout began. They changed the plan
before the first script, and *Operand network plan* (section "Compact
outline (release 3.0)") gives the result. C6 and C7 were found on the way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - 1.0's arrangement cannot shrink to 60%: its SRAM bands stay 42 um
       high, so the crossbar band falls from 42.2 to about 25 um. The source
       bus alone (594 wires) needs about 21 um of M4 and M6, 85% of the band
       against 50% in 1.0; the crossbar's cells fill 54% of it; 1.0's 110%
       window scales to about 180%.
     - serious
     - The SRAM arrangement is designed anew, each unit's area tabulated
       against its region (at most 70% at placement), and an arrangement
       kept only with no global-route window above 100% and setup within 5%
       before detailed routing. Three arrangements were tried
       (``runs/compact_floorplan.rst``): ``bands`` (1.0's bands, 110%, 1.1%
       of the die above 100%), ``tall`` (112%, 3.9%) and ``stacks`` (106%,
       0.4%, 19 tracks over). None met the 100% gate; ``stacks`` was kept as
       the best, and routed with 0 violations. The gate's miss is recorded,
       not waived.
     - Trial global route and placement timing of each arrangement
       (``make route-trial trial-pictures OUTLINE=compact ARRANGEMENT=...``);
       ``make region-table OUTLINE=compact``; the final global route and
       sign-off ``routing``
   * - C2
     - The floorplan script rounds a derived core to whole rows: at 60% it
       gives 157.95 x 121.50 um, 59.90% and a die of 19,799.2 um2, and 1%
       more cell area adds a row and takes the die to 19,889 um2.
     - serious
     - The core is fixed at 2,919 sites x 449 rows (157.626 x 121.230 um,
       die 19,716 um2, 60.2% with the netlist); starting utilization is
       recorded and held to 59% to 61%.
     - ``make check-floorplan OUTLINE=compact`` (rows, sites, 60.21%) and
       sign-off ``goals`` (die 19,716 um2)
   * - C3
     - The columns do not hold their contents: a 32.8 um column leaves
       290 um2 beside the pair for a register file of 260 to 295 um2; a
       stacked ring pair covers the middle of the east edge.
     - serious
     - Follows from C1's new arrangement: the ring table's banks stand north
       and south of the ring pins with S and E between them; R1 and O are
       held in their IO bands by inclusive regions; unit areas against region
       areas are in the plan.
     - ``make region-table OUTLINE=compact`` (every region at most 59.2% at
       placement, S and E within 7.5 um of the east edge and 2.9 um of the
       ring pins' span; ``make region-table-bad`` fails on a moved ring
       register); placement picture
   * - C4
     - The IR drop was scaled by the 78% area only (to about 1.3%); 1.0's
       worst drops sit at the crossbar's edge, where density rises by about
       1.8, so about 1.8% to 1.9% is expected.
     - medium
     - The grid is sized at the densest region: with 1.0's pitches the flow
       reads 1.80% on ``VDD``; the M5 pitch doubled to 10.8 um read 2.41%
       and freed no congested window, so 1.0's pitches stay.
     - Sign-off ``ir``, ``make grid-report OUTLINE=compact`` with the track
       share, ``runs/closure_compact.rst``
   * - C5
     - Synthesizing the 1.1 RTL with 1.0's flow repeats the grade's first
       fault: without the held registers' synthesis constraints the control
       reset's path to ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` is bounded
       at 1 ns, not 4 ns; 1.0's extraction read hold 9 ps kinder than
       sign-off.
     - medium
     - The compact part is built with the grade's flow: ``flow/held_rtl.sdc``
       in synthesis, the unscanned list, the routed stages extracted apart
       as sign-off extracts them.
     - Sign-off ``slack`` and ``crossings``; the flow's hold against
       sign-off's in ``runs/closure_compact.rst``
   * - C6
     - Found on the way: ``make final gds OUTLINE=compact`` from an empty
       build folder stopped with "No rule to make target
       'build/flow/2_1_floorplan.def'": the part copies its pins from
       release 1.0's floorplan, which only a make of release 1.0 knows how to
       build. ``make final gds GRADE=1200`` had the same fault, hidden because
       the release and CI scripts build 1.0 first.
     - minor
     - A part that takes 1.0's pins now builds 1.0's floorplan first, in a
       make of 1.0's own with none of the part's settings in its environment
       (commit a70340f).
     - The clean-clone build of the part in ``runs/closure_compact.rst``
       (section "Sign-off runs"), which built 1.0's floorplan on the way
   * - C7
     - Found on the way: ``make check-views-bad`` on the compact part's views
       looked for release 1.0's die in its expected failures (the broken
       abstract's size, the broken GDS's bounding box, the count of ``VDD``
       straps), so a correct failure of another outline would have been
       reported as missing.
     - minor
     - ``tests/cases/broken_views.py`` takes those figures from the good
       abstract; for release 1.0 and the grade they come out as before.
     - ``make check-views-bad OUTLINE=compact`` (every broken view failing
       as listed, and two swapped pins failing the pin order check)

Control port reset and scan enable
----------------------------------

A reading of the control port's reset and of the scan constraints against
*Operand network interface*, after release 3.0 was signed off, raised the
two faults below. Both apply to every release, so each release was laid out
again from the repaired RTL and constraints and signed off again
(``runs/control_reset.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The two halves of the control port took ``ctl_rst_n`` through
       separate synchronizers and left the reset at unrelated times. At the
       nominal clocks the ``clk`` half left first, still saw the request
       level of a dropped request and carried it out again after the reset
       (a ``READ_SEL`` write survived the reset, a dropped ``LOAD_LO`` left
       the staging-loaded bit set). With ``clk`` slower than ``ctl_clk`` the
       ``clk`` half entered its reset after the ``ctl_clk`` half had left
       its own, and the answer of a dropped read reached the next request.
       A request held over the reset could be taken while the ``clk`` half
       was still in reset.
     - serious
     - The ``clk`` half takes the control reset only from the ``ctl_clk``
       half, by a four-phase handshake. The ``ctl_clk`` half stays in reset
       until it has seen the ``clk`` half in reset and out of it again, and a
       request in flight keeps its level until the ``clk`` half is in reset.
       The interface states the order in which the halves leave the reset,
       the take of a request held over it, and the limit on pulses that
       start while the port is still leaving an earlier reset.
     - Bench run ``control_reset`` (directed part at the nominal clocks and
       with ``clk`` slower than ``ctl_clk``, failing on the old RTL); ``make
       check-access-proof`` with the control reset pin free, failing on
       copies that restore the old structure (``make
       check-access-proof-bad``)
   * - R2
     - The shift mode held ``scan_en`` at 1 by case analysis and the
       functional mode at 0, so no path from ``scan_en`` was timed in either
       mode, and its 4 ns budget in scan shift was never applied.
     - medium
     - The shift mode leaves ``scan_en`` free, so its paths to every scan
       flop and clock gate are timed at the shift period against its
       budget. Its paths into the ``ctl_clk`` registers count from ``clk``
       and are bounded by the crossings' maximum delay, which is one core
       period in each mode (10 ns in shift).
     - Sign-off ``slack`` and ``sdc`` in mode ``shift``; ``make check-views``
       (the shift view leaves ``scan_en`` free), failing on a view that
       holds it (``make check-views-bad``)
