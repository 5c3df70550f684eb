The bench at every core period
==============================

The locked bench stopped in its ``test_mode`` run at the grade's 0.833 ns
(``doc/design_review.rst``, finding 34), so the grade could not be signed
off. This record gives the fix, the search for every other wait or phase of
the bench that depends on the core period, and the runs that show the fix.
The bench fix is commit e32dc13 (``tb/opn_tb.sv``); ``eco/scan_exit/tb.patch``
applies to it unchanged. Nothing else that the lock holds changed: the model,
the SRAM and cell models, ``design.json`` and the limits are as released.

The fix
-------

- ``release_resets_around_take`` now steps to the last half-period step of
  the core clock before the ``ctl_clk`` edge that takes the request, and
  releases ``ctl_rst_n`` a tenth of a period before the take, or half way
  from that step where it is nearer. The release thus lies strictly between
  the last ``clk`` edge and the take at any period, never in the time step of
  a ``clk`` edge, and no wait is negative. Where the take lies under three
  time steps after a core clock step, the task waits for the next
  ``ctl_clk`` edge. The task checks that no ``clk`` edge lies between the
  release and the take and that the take comes when it computed, and fails
  the run with a message otherwise. What it tests is unchanged: the request
  held on the port is taken at that edge, and ``rst_n`` follows
  ``core_edges`` ``clk`` edges later.
- ``assert_control_reset_after_take`` places its "no ``clk`` edge after the
  take" case the same way, with the same check (finding 39).
- The bench keeps time in 1 fs steps, so 0.833 ns runs at 833 ps (it ran at
  834 ps), and a period whose half is not a whole number of steps fails at
  the start (finding 38).
- At 1.0 ns the release and the reset come where they came before, and every
  log line of every run is unchanged.

Every wait and phase that depends on the period
-----------------------------------------------

The search covered ``tb/opn_tb.sv``, ``tb/opn_model.sv`` and
``eco/scan_exit/tb.patch``: every delay, every time computed from
``period_ns`` or from the control clock's phase, and every place that takes
the clock edges at computed times. "Holds" means at every period from 0.70
to 1.10 ns, with the fixed bench.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Where
     - What depends on the period or the phase
     - Judgement
   * - ``run_core_clock``
     - Half period ``period_ns / 2`` as a delay
     - Did not hold at 1 ps steps for 0.833 ns (ran at 834 ps); holds at
       1 fs steps (finding 38)
   * - ``run_control_clock``
     - First ``ctl_clk`` edge at 2.15 to 2.35 core periods, then a fixed
       10 ns period
     - The start holds at any period. The period drifts against ``clk``
       wherever 10 ns is not a whole number of half periods (all periods of
       the sweep but 0.80 and 1.00 ns) (finding 43); holds, since every
       reset change timed from the phase is now placed by the clock's steps
   * - ``shift_control_phase``
     - Moves ``ctl_clk`` to 30% to 70% of a half period from edges taken at
       multiples of half a period
     - Holds with 1 fs steps (finding 41)
   * - ``grid_distance``, ``wait_clear``
     - Keeps pin changes 5% of a period from ``clk`` edges at multiples of
       half a period, and 50 ps from ``ctl_clk`` edges from the last rising
       edge
     - Holds with 1 fs steps (finding 40); the control grid holds at any
       core period
   * - ``release_resets_around_take``
     - Release a tenth of a period before the take; ``rst_n`` a quarter
       period after the ``core_edges``-th rising edge
     - The release did not hold (finding 34) and is fixed; the quarter
       period lies between a rising and a falling edge and holds
   * - ``assert_control_reset_after_take``
     - Reset a tenth of a period after the take with no ``clk`` edge
       between, or a quarter period after the ``core_edges``-th rising edge
     - The first did not hold (finding 39) and is fixed; the second holds
   * - ``release_core_reset_with_access``, ``core_reset_after``
     - A tenth or a quarter of a period after a falling edge
     - Hold: both lie before the next rising edge
   * - ``set_test_mode``, ``core_reset_pulse``,
       ``direct_core_reset_pulse``
     - ``wait_clear`` over one period after a falling edge
     - Hold, with ``wait_clear``
   * - ``control_reset_pulse``, ``short_control_reset_pulse``
     - ``wait_clear`` over 2 ns or one control cycle after a ``ctl_clk``
       falling edge
     - Hold: independent of the core period
   * - ``handshake`` and the side threads of ``core_reset``,
       ``control_reset`` and ``test_mode``
     - Fixed waits in ns (up to 1.5 us), then a pulse that waits for an edge
       and ``wait_clear``
     - Hold
   * - ``eco/scan_exit/tb.patch``, scan exit offsets
     - ``test_mode`` and both resets lowered 0.02 to 9.97 ns after a
       ``ctl_clk`` edge, moved 10 ps where within 5 ps of a ``clk`` edge
       at a multiple of half a period
     - Holds with 1 fs steps (finding 42); its printed "ns after a clk edge"
       is the time since the last falling edge, a message only
   * - ``tb/opn_model.sv``
     - Flag settle time of four measured control periods and 5 ns
     - Holds: independent of the core period
   * - Watchdog
     - 2 ms
     - Holds: the longest run (``races``) ends at 0.44 ms at every period

The runs
--------

Each make target below builds the bench in Verilator with the options that
sign-off uses and runs it with ``+period_ns`` as sign-off does. The figures
are from runs on 2026-12-21 with the bench of commit e32dc13 and the targets
of a9b47d0; a CI run in a clean clone of db46731 ran every target below but
``check-bench-periods-all`` again, with the same results.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Run
     - Result
     - Verdict
   * - ``make check-bench-periods``: ``test_mode`` on the release 1.1 RTL,
       seeds 11, 31 and 51, at 0.70 to 1.10 ns in 20 ps steps and at
       0.833 ns
     - 66 of 66 runs pass
     - pass
   * - ``make check-bench-periods-bad``: the same with the released bench
       (rebuilt from ``tests/cases/released_bench.patch`` and checked by its
       SHA-256) at 0.833 ns
     - 0 of 3 pass; each stops with "Missed a time slot"
     - fails, as it must
   * - ``make check-bench-checks-bad``: a bench whose release and reset lie
       a ``clk`` edge or more from the take
       (``tests/cases/bench_clk_edge_between.patch``), and the fixed bench at
       0.8333333 ns
     - ``test_mode`` fails with "1 clk edges between the release ... and
       the take", ``control_reset`` with "2 clk edges between the take and
       the reset"; the period is refused at the start
     - fails, as it must
   * - ``make check-bench-same``: every run of ``design.json`` at 1.0 ns,
       fixed against released bench, on the RTL of 1.0 and of 1.1
     - 24 of 24 pairs give BENCH PASS with equal FIGURE lines, and no other
       line differs; only the simulator's own closing lines (wall time, and
       the source line of ``$finish``, which the fix moved) are left out
     - pass
   * - ``make check-bench-same-bad``: the same comparison against the bench
       of ``check-bench-checks-bad``
     - ``test_mode`` and ``control_reset`` differ
     - fails, as it must
   * - ``make check-bench-periods-all``: every run of ``design.json`` in its
       seed and the seed plus 20 and 40, at the 22 periods, on both releases
     - 792 of 792 runs pass on 1.1, 792 of 792 on 1.0
     - pass
   * - The same 12 runs in their own seeds at the 22 periods with the
       released bench (a scratch build with the same options, not a target)
     - 246 of 264 pass on each release: ``test_mode`` stops at 17 periods
       (all but 0.72, 0.80, 0.90, 0.92 and 1.00 ns), and ``control_reset``
       fails at 0.98 ns (finding 39)
     - shows the faults

Sign-off of the function at 1.0 ns, with the fixed bench
--------------------------------------------------------

``signoff run signoff/opn.toml --only design,bench,coverage,mutants,gatesim
--out build/signoff/f10_function`` and the same for
``eco/scan_exit/opn.toml`` (``f11_function``), at commit 1609579 (the bench
of e32dc13):

.. code-block:: text

   SIGNOFF PARTIAL opn (not signed off): 5 passed
   SIGNOFF PARTIAL opn-eco-scan_exit (not signed off): 5 passed

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Bench runs, gate-level runs
     - 12 of 12; 24 of 24 (synthesized and routed, four starts each)
     - 12 of 12; 24 of 24
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30 (survivor 20, killed by ``make check-held-proof-bad``),
       20 of 20
   * - ``bench_moves_per_cycle``, ``bench_window_start_ns``,
       ``bench_window_end_ns``
     - 26, 276953, 277465
     - 26, 276953, 277465

These are the figures that ``runs/signoff.csv`` holds for both, and the
coverage and mutant results of their release sign-offs.

The grade's full sign-off with the fixed bench
----------------------------------------------

``signoff run -j 12 signoff/opn_1200.toml --record --out
build/signoff/g4_full`` on the sources of commit 1609579 (the bench of
e32dc13; the layout of the grade's released build, whose ``final.def`` and
``final.v`` are those of its recorded sign-off), 01:19 to 02:46 on
2026-12-21:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 8 locked files are missing or changed: tb/opn_tb.sv
   PASS  coverage     3 of 3 items passed, 1190 s
   PASS  bench        16 of 16 items passed, 1491 s
   PASS  gatesim      24 of 24 items passed, 3332 s
   PASS  mutants      2 of 2 items passed, 3395 s
           note: survivor 20 (all): .../opn_reset_sync.sv:31: 'after & stage2_n & rst_n_in' stuck at 1, ...
           note: survivor 27 (all): .../opn_xbar.sv:40: u_xbar.lane_src[67] stuck at 0 in 'lane_src[lane] == 5'(source)', ...
   PASS  power        4 of 4 items passed, 4638 s
   PASS  ir           2 of 2 items passed, 4859 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL opn_1200 (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 21 checks passed as before (timing, clocks, SDC, exceptions,
layout, DRC, LVS, equivalence, crossings and the rest). What changed against
the sign-off with the released bench:

- ``bench``: 12 of 12 runs pass at 0.833 ns, and the clock item reads "the
  runs applied 0.833 ns" (it read 0.834 ns). ``gatesim``: 24 of 24, the two
  ``test_mode`` items included, each from three random starts and all ones.
  ``coverage``: 100% of lines and 100% of branches. ``mutants``: 28 of 30
  over all modules and 20 of 20 in control logic (bars 26 and 14); survivor
  20 is release 1.1's, killed by ``make check-held-proof-bad``, and survivor
  27 is finding 44, killed by ``make check-xbar-proof-bad``.
- ``power``: the workload runs ``clk`` at 0.833 ns; 110.947 mW against
  110.916 mW at 834 ps. The workload window is 512 cycles in 426.5 ns.
- ``lock`` fails on ``tb/opn_tb.sv`` alone, as it must until the fixed bench
  is copied into the lock. Sign-off refuses a row on the lock in
  ``signoff/pending`` ("the lock can't be left open"), so the verdict is
  FAIL rather than OPEN. ``signoff/pending`` lists nothing.
- ``record`` wrote the grade's row again: only ``power_mw`` changed.

The lock has since been renewed with this bench. With it, the release run of
commit 346cdae signed off all three releases with the release bars, the
grade with the same figures as this row (``release_2_0.rst``).

In the four-state simulator
---------------------------

``make bench-four-state`` (its name since commit 5d2045d; the RTL of
release 1.0 with the fixed bench) passes 12 of 12 runs at 1.0 ns. With ``BENCH_PERIOD_NS=0.833`` it passes 11 of 12:
``races`` fails with 8 errors, as it does with the released bench (9
errors), and at 0.80, 0.86 and 0.90 ns. The run reads back table words that
no load wrote after a load that a racing core reset refused; they are X in
four states (``doc/design_review.rst`` finding 45). This is a listed miss.
