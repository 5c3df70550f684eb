Release 2.0
===========

``make release`` (``SIGNOFF_CORES=15 make release THREADS=8``, with an empty
``HOME``) ran from a clean clone of commit fa9f969 into an empty build
folder, from 21:10 to 23:39 on 2026-12-20. It rebuilt release 1.0, the 1.2 GHz grade
and release 1.1, signed off the three with the release bars (side by side,
five cores each) and ran every own check. Later commits change documents,
and rename the folder of the grade's equivalence step in
``scripts/signoff.sh``.

All three layouts rebuilt byte for byte:

- Release 1.0: ``build/flow/final.def`` and ``final.v`` are those of the
  1.0 release (MD5 2e2bd240... and bf0689f1...).
- Release 1.1: ``build/eco/scan_exit/final.def`` and ``final.v`` are those of
  its recorded sign-off (MD5 73154094... and dff24542...).
- Release 2.0: ``build/grade_1200/flow/final.def`` and ``final.v`` are those
  of the grade's recorded sign-off (``closure_grade.rst``; MD5 f04ccad9...
  and 1b141d51...).

The verdicts:

.. code-block:: text

   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn-eco-scan_exit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL opn_1200 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 stay signed off. The grade passed every check but
those that rest on the bench run ``test_mode`` (seed 11), its ``record``
among them (its 19 figures equal the recorded row). Under ``--release``
nothing may be open, so the pending rows of ``signoff/pending`` count as
failures there:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=test_mode,seed=11: %Error: .../verilated_timing.cpp:76: %Error: Encountered
           process that should've been resumed at an earlier simulation time. Missed a time slot?
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed

The cause lies in the locked bench. Where it releases both resets around a
request's take, it waits ``take_time - 0.1 * period - now``; at the grade's
clock that comes out at -0.061 ns in round 3 in every seed, and the
simulator stops on a delay into the past. A scratch copy of the bench with
one ``$display`` before that wait printed ``delay -0.061300 ns at
13281.867 ns``, and the same run passed at 0.8, 0.9 and 1.0 ns. The bench
stays locked while the grade closes, so the run and the items that rest on
it stand open (``doc/design_review.rst``, finding 34), and the grade is not
signed off. The same RTL and bench pass every run, coverage and mutant item
at 1.0 ns in the sign-off of release 1.1.

Every step, with its time in seconds (**59 of 60 steps passed**; the one
failure is the grade's sign-off above):

.. code-block:: text

   signoff: layout: pass (158 s)
   signoff: layout-2.0: pass (318 s)
   signoff: views: pass (90 s)
   signoff: eco-scan_exit: pass (209 s)
   signoff: eco-scan_exit-signoff: pass (3908 s)
   signoff: signoff: pass (4002 s)
   signoff: signoff-2.0: FAIL (4069 s)
   signoff: floorplan: pass (10 s)
   signoff: floorplan-bad: pass (12 s)
   signoff: spares-bad: pass (11 s)
   signoff: unscanned-bad: pass (30 s)
   signoff: vt: pass (0 s)
   signoff: vt-bad: pass (1 s)
   signoff: gds-layers: pass (12 s)
   signoff: gds-layers-bad: pass (16 s)
   signoff: platform: pass (0 s)
   signoff: platform-bad: pass (0 s)
   signoff: views-read: pass (600 s)
   signoff: views-read-bad: pass (833 s)
   signoff: clocks: pass (26 s)
   signoff: clock-rule: pass (18 s)
   signoff: clock-rule-bad: pass (23 s)
   signoff: grid: pass (22 s)
   signoff: scan-shift: pass (3 s)
   signoff: scan-shift-bad: pass (2 s)
   signoff: scan-exit-1.0-fails: pass (65 s)
   signoff: hazards: pass (580 s)
   signoff: four-state: pass (16 s)
   signoff: four-state-bad: pass (17 s)
   signoff: eco-scan_exit-views-read: pass (198 s)
   signoff: eco-scan_exit-scan-shift: pass (2 s)
   signoff: eco-scan_exit-four-state: pass (16 s)
   signoff: eco-scan_exit-model-bad: pass (72 s)
   signoff: scan-exit-1.1: pass (46 s)
   signoff: held-proof: pass (1 s)
   signoff: held-proof-bad: pass (3 s)
   signoff: eco-scan_exit-report: pass (45 s)
   signoff: floorplan-2.0: pass (16 s)
   signoff: floorplan-bad-2.0: pass (18 s)
   signoff: spares-bad-2.0: pass (16 s)
   signoff: unscanned-bad-2.0: pass (45 s)
   signoff: vt-2.0: pass (0 s)
   signoff: vt-bad-2.0: pass (2 s)
   signoff: gds-layers-2.0: pass (10 s)
   signoff: gds-layers-bad-2.0: pass (16 s)
   signoff: clocks-2.0: pass (23 s)
   signoff: clock-rule-2.0: pass (18 s)
   signoff: clock-rule-bad-2.0: pass (18 s)
   signoff: grid-2.0: pass (20 s)
   signoff: scan-shift-2.0: pass (2 s)
   signoff: scan-exit-2.0: pass (37 s)
   signoff: four-state-2.0: pass (13 s)
   signoff: four-state-bad-2.0: pass (19 s)
   signoff: equiv-2.0: pass (19 s)
   signoff: held-report-2.0: pass (11 s)
   signoff: class-report-2.0: pass (233 s)
   signoff: timing-2.0: pass (651 s)
   signoff: eco-trial: pass (302 s)
   signoff: eco-trial-bad: pass (37 s)
   signoff: eco-trial-equiv-bad: pass (20 s)
   signoff: failed: signoff-2.0
   59 passed, 1 failed

The grade's own checks all passed on its rebuilt layout: floorplan and pin
edges with the six unscanned registers, Vt share, GDS layers, clock rule,
grid and track share, scan shift, the scan exit in one step at 20 seeds,
the four-state reset, equivalence of the routed netlist with the RTL of
release 1.1, and its views read back against its own budgets with its
abstract equal to 1.0's. The flow's timing report of the rebuilt grade
reads +19.09 ps of setup at SS and +7.75 ps of hold at FF, as its sign-off
does.

This run used the released bench. The bench fix that lets the grade's bench
run at 833 ps, and the grade's sign-off with it, are in ``bench_periods.rst``.
