Release 2.0
===========

``make release`` (``SIGNOFF_CORES=15 make release THREADS=8``, with an empty
``HOME`` and an empty build folder) ran from a clean clone of commit 346cdae
from 15:32 to 18:43 on 2026-12-21 (3 h 11 min, 11,443 s), beside the lock
that holds the bench of commit e32dc13. It rebuilt release 1.0, the 1.2 GHz
grade and release 1.1, signed off the three with the release bars (side by
side, five cores each) and ran every own check of the three, the bench
period checks and the proofs among them. This record replaces that of the
run of commit fa9f969, which used the released bench and failed the
grade's sign-off on its ``test_mode`` run at 833 ps (that record is in the
history of this file).

From 17:15 to 18:15, after the three sign-offs had ended, a sign-off of the
grade with ``--record`` (below, eight cores) ran beside the own-check
steps from ``views-read`` to ``timing-2.0``, so those steps took longer than
they take alone.

All three layouts rebuilt byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Rebuilt ``final.def``, ``final.v`` (MD5)
     - Recorded
   * - 1.0 (``build/flow``)
     - 2e2bd240e46f6894d0497c5f737d8498, bf0689f1ef331ab0eb5636ffe04ce7eb
     - the same: the 1.0 release (``release.rst``) and its recorded sign-off
   * - 1.1 (``build/eco/scan_exit``)
     - 73154094a1c789bf2277a08d82e6d4d5, dff24542ce1685be526cc0c912c2495f
     - the same: its recorded sign-off (``eco_scan_exit.rst``)
   * - 2.0 (``build/grade_1200/flow``)
     - f04ccad958095179ceae138f5584aa9f, 1b141d51bc7d53c25044e1b792af52f2
     - the same: the grade's recorded sign-off (``closure_grade.rst``)

The verdicts, each with the release bars and nothing pending
(``signoff/pending`` holds no row):

.. code-block:: text

   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn-eco-scan_exit: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's sign-off, excerpt (``build/signoff/opn_1200``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 2599 s
   PASS  coverage     3 of 3 items passed, 1719 s
   PASS  gatesim      24 of 24 items passed, 4882 s
   PASS  mutants      2 of 2 items passed, 5030 s
   PASS  slack        33 of 33 items passed, 2345 s
   PASS  record       19 of 19 items passed, 0 s

Its bench runs at 833 ps (12 of 12), gate-level runs 24 of 24, 100% of
lines and branches, mutants 28 of 30 (survivors 20 and 27, which ``make
check-held-proof-bad`` and ``make check-xbar-proof-bad`` fail on) and 20 of
20; setup +19.088 ps at SS, hold +7.755 ps at FF, power 110.947 mW, IR drop
1.32%. Its ``record`` check found its figures equal to the grade's row of
``signoff.csv``.

The record run: ``signoff run -j 8 signoff/opn_1200.toml --record --out
build/signoff/opn_1200_record`` on the same clone of 346cdae (the command
refuses ``--record`` with ``--release``: "CI and releases compare figures
with the record; write it in a run of your own"):

.. code-block:: text

   SIGNOFF PASS opn_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 17 figures to ``runs/signoff.csv``, and the file was unchanged
(``git diff`` empty): the grade's row is that of a passing run of 346cdae.

Every step, with its time in seconds (**80 of 80 steps passed**):

.. code-block:: text

   signoff: layout: pass (182 s)
   signoff: layout-2.0: pass (255 s)
   signoff: views: pass (121 s)
   signoff: eco-scan_exit: pass (242 s)
   signoff: eco-scan_exit-signoff: pass (4817 s)
   signoff: signoff: pass (4677 s)
   signoff: signoff-2.0: pass (5041 s)
   signoff: floorplan: pass (15 s)
   signoff: floorplan-bad: pass (13 s)
   signoff: spares-bad: pass (18 s)
   signoff: unscanned-bad: pass (30 s)
   signoff: vt: pass (1 s)
   signoff: vt-bad: pass (1 s)
   signoff: gds-layers: pass (11 s)
   signoff: gds-layers-bad: pass (19 s)
   signoff: platform: pass (0 s)
   signoff: platform-bad: pass (0 s)
   signoff: views-read: pass (670 s)
   signoff: views-read-bad: pass (971 s)
   signoff: clocks: pass (40 s)
   signoff: clock-rule: pass (22 s)
   signoff: clock-rule-bad: pass (23 s)
   signoff: grid: pass (30 s)
   signoff: scan-shift: pass (12 s)
   signoff: scan-shift-bad: pass (4 s)
   signoff: scan-exit-1.0-fails: pass (75 s)
   signoff: hazards: pass (678 s)
   signoff: four-state: pass (21 s)
   signoff: four-state-bad: pass (21 s)
   signoff: eco-scan_exit-views-read: pass (218 s)
   signoff: eco-scan_exit-scan-shift: pass (3 s)
   signoff: eco-scan_exit-four-state: pass (17 s)
   signoff: eco-scan_exit-model-bad: pass (82 s)
   signoff: scan-exit-1.1: pass (43 s)
   signoff: held-proof: pass (1 s)
   signoff: held-proof-bad: pass (11 s)
   signoff: eco-scan_exit-report: pass (54 s)
   signoff: floorplan-2.0: pass (18 s)
   signoff: floorplan-bad-2.0: pass (19 s)
   signoff: spares-bad-2.0: pass (17 s)
   signoff: unscanned-bad-2.0: pass (53 s)
   signoff: vt-2.0: pass (0 s)
   signoff: vt-bad-2.0: pass (2 s)
   signoff: gds-layers-2.0: pass (14 s)
   signoff: gds-layers-bad-2.0: pass (21 s)
   signoff: clocks-2.0: pass (28 s)
   signoff: clock-rule-2.0: pass (19 s)
   signoff: clock-rule-bad-2.0: pass (23 s)
   signoff: grid-2.0: pass (22 s)
   signoff: scan-shift-2.0: pass (2 s)
   signoff: scan-exit-2.0: pass (37 s)
   signoff: four-state-2.0: pass (16 s)
   signoff: four-state-bad-2.0: pass (17 s)
   signoff: equiv-2.0: pass (20 s)
   signoff: held-report-2.0: pass (16 s)
   signoff: class-report-2.0: pass (267 s)
   signoff: timing-2.0: pass (722 s)
   signoff: bench-periods: pass (86 s)
   signoff: bench-periods-bad: pass (83 s)
   signoff: bench-periods-all: pass (371 s)
   signoff: bench-same: pass (103 s)
   signoff: bench-same-bad: pass (124 s)
   signoff: bench-checks-bad: pass (2 s)
   signoff: xbar-proof: pass (26 s)
   signoff: xbar-proof-bad: pass (8 s)
   signoff: table-proof: pass (33 s)
   signoff: table-proof-bad: pass (44 s)
   signoff: access-proof: pass (9 s)
   signoff: access-proof-bad: pass (12 s)
   signoff: regfile-proof: pass (1 s)
   signoff: regfile-proof-bad: pass (3 s)
   signoff: sram-hold-proof: pass (21 s)
   signoff: sram-hold-proof-bad: pass (13 s)
   signoff: ctl-flags: pass (24 s)
   signoff: ctl-flags-bad: pass (34 s)
   signoff: ctl-exit: pass (12 s)
   signoff: ctl-exit-bad: pass (13 s)
   signoff: eco-trial: pass (306 s)
   signoff: eco-trial-bad: pass (39 s)
   signoff: eco-trial-equiv-bad: pass (22 s)
   signoff: failed: none
   80 passed, 0 failed

Among them, on the grade's rebuilt layout: floorplan and pin edges with the
six unscanned registers, Vt share, GDS layers, clock rule, grid and track
share, scan shift, the scan exit in one step at 20 seeds (0 SRAM enables, 0
words changed, 0 false acknowledges), the four-state reset, equivalence of
the routed netlist with the RTL of release 1.1, the held registers timed as
data, the timing by path class (worst +19.1 ps, the ring tag compare) and
its hand-off views written by ``make views`` and read back by ``make
check-views`` against the grade's own budgets, with its abstract equal to
1.0's in size and pins (1,584 signal and 2 supply pins). The flow's timing
report of the rebuilt grade reads +19.09 ps of setup at SS and +7.75 ps of
hold at FF in functional mode, as its sign-off does. The bench checks: the
``test_mode`` run at 22 periods in three seeds (66 of 66), every run of both
releases at those periods (792 of 792 on each), the fixed and the released
bench alike at 1.0 ns (24 of 24 pairs), and the bad inputs of each failing.

The grade's abstract against release 1.0's, from ``views-read``
(``make check-views``):

.. code-block:: text

   check_abstract: PASS opn.lef size 180.468 by 139.32 um equals that of build/views/opn.lef (180.468 by 139.32 um)
   check_abstract: PASS opn.lef pins match those of build/views/opn.lef: 1586 pins for 1586, missing 0, extra 0, with other layers or shapes 0, moved 0; largest difference 0.000 um (none)
   check-views: build/grade_1200/views PASS

Later commits change documents, and one renames the four-state bench target
in ``tools/`` (commit 5d2045d), which no step of this run calls.
