Release 3.0
===========

``make release`` (``SIGNOFF_CORES=15 make release THREADS=8``, with an empty
``HOME`` and an empty build folder) ran from a clean clone of commit afbdba3
from 00:54 to 03:55 UTC on 2026-12-22 (3 h 0 min, 10,806 s), nothing else
running on the machine. It rebuilt release 1.0, the 1.2 GHz grade (release
2.0), the compact outline (release 3.0) and release 1.1 (the metal-only ECO
on 1.0's layout), signed off the four with the release bars, side by side
with four cores each, and ran every own check of the four, the bench period
checks and the proofs among them. Commit afbdba3 differs from 3bfa1ce, on
which the compact part's row of ``runs/signoff.csv`` was written, in
documents only.

All four layouts rebuilt byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Rebuilt ``final.def``, ``final.v`` (MD5)
     - Recorded
   * - 1.0 (``build/flow``)
     - 2e2bd240e46f6894d0497c5f737d8498, bf0689f1ef331ab0eb5636ffe04ce7eb
     - the same: ``release_2_0.rst`` and 1.0's recorded sign-off
   * - 1.1 (``build/eco/scan_exit``)
     - 73154094a1c789bf2277a08d82e6d4d5, dff24542ce1685be526cc0c912c2495f
     - the same: ``release_2_0.rst`` and ``eco_scan_exit.rst``
   * - 2.0 (``build/grade_1200/flow``)
     - f04ccad958095179ceae138f5584aa9f, 1b141d51bc7d53c25044e1b792af52f2
     - the same: ``release_2_0.rst`` and ``closure_grade.rst``
   * - 3.0 (``build/compact/flow``)
     - 3d7611a7ce6bbc30d4f2913d8f46ef1a, 36400e7080e7d301b50ccf205a64cb5f
     - the same: the layout of ``closure_compact.rst``, signed off there

The verdicts, each with the release bars and nothing pending
(``signoff/pending`` holds no row; ``signoff lock``: LOCK PASS):

.. code-block:: text

   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn-eco-scan_exit: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``record`` check passed 19 of 19: every figure equals its release's row
of ``runs/signoff.csv``.

The compact part's sign-off, excerpt (``build/signoff/opn_compact``, four
cores, 4,208 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  lvs          7 of 7 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  slack        33 of 33 items passed, 1743 s
   PASS  corners      11 of 11 items passed, 1743 s
   PASS  coverage     3 of 3 items passed, 1812 s
   PASS  bench        16 of 16 items passed, 1818 s
   PASS  power        4 of 4 items passed, 3686 s
   PASS  drc          3 of 3 items passed, 3768 s
   PASS  ir           2 of 2 items passed, 3841 s
   PASS  gatesim      24 of 24 items passed, 4094 s
   PASS  mutants      2 of 2 items passed, 4201 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS opn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +33.87 ps at SS (``u_ring.ext_valid_q``), hold +7.70 ps
at FF, die 19,716 um2, 29,965 cells synthesized, wire 444 mm, power
93.06 mW, IR drop 1.79% (VDD) and 1.59% (VSS), lines and branches 100%
(309 of 309, 123 of 123), mutants 29 of 30 (survivor 20, which ``make
check-held-proof-bad`` fails on) and 20 of 20 of the control. The other three,
equal to their rows of ``runs/signoff.csv`` by their ``record`` checks: 1.0 setup +97.40 ps,
hold +0.90 ps, 92.48 mW; 1.1 setup +97.41 ps, hold +0.72 ps, 92.48 mW; 2.0
setup +19.09 ps, hold +7.76 ps, 110.95 mW.

Every step, with its time in seconds (**105 of 105 steps passed**):

.. code-block:: text

   signoff: layout: pass (127 s)
   signoff: layout-2.0: pass (205 s)
   signoff: layout-3.0: pass (169 s)
   signoff: views: pass (96 s)
   signoff: eco-scan_exit: pass (154 s)
   signoff: eco-scan_exit-signoff: pass (4763 s)
   signoff: signoff: pass (4662 s)
   signoff: signoff-2.0: pass (4760 s)
   signoff: signoff-3.0: pass (4208 s)
   signoff: floorplan: pass (15 s)
   signoff: floorplan-bad: pass (15 s)
   signoff: spares-bad: pass (14 s)
   signoff: unscanned-bad: pass (24 s)
   signoff: vt: pass (0 s)
   signoff: vt-bad: pass (1 s)
   signoff: gds-layers: pass (10 s)
   signoff: gds-layers-bad: pass (14 s)
   signoff: platform: pass (0 s)
   signoff: platform-bad: pass (0 s)
   signoff: views-read: pass (578 s)
   signoff: views-read-bad: pass (904 s)
   signoff: clocks: pass (19 s)
   signoff: clock-rule: pass (11 s)
   signoff: clock-rule-bad: pass (14 s)
   signoff: grid: pass (16 s)
   signoff: scan-shift: pass (2 s)
   signoff: scan-shift-bad: pass (2 s)
   signoff: scan-exit-1.0-fails: pass (46 s)
   signoff: hazards: pass (546 s)
   signoff: four-state: pass (14 s)
   signoff: four-state-bad: pass (13 s)
   signoff: eco-scan_exit-views-read: pass (159 s)
   signoff: eco-scan_exit-scan-shift: pass (2 s)
   signoff: eco-scan_exit-four-state: pass (14 s)
   signoff: eco-scan_exit-model-bad: pass (65 s)
   signoff: scan-exit-1.1: pass (32 s)
   signoff: held-proof: pass (1 s)
   signoff: held-proof-bad: pass (8 s)
   signoff: eco-scan_exit-report: pass (38 s)
   signoff: floorplan-2.0: pass (15 s)
   signoff: floorplan-bad-2.0: pass (18 s)
   signoff: spares-bad-2.0: pass (13 s)
   signoff: unscanned-bad-2.0: pass (29 s)
   signoff: vt-2.0: pass (1 s)
   signoff: vt-bad-2.0: pass (0 s)
   signoff: gds-layers-2.0: pass (9 s)
   signoff: gds-layers-bad-2.0: pass (13 s)
   signoff: clocks-2.0: pass (17 s)
   signoff: clock-rule-2.0: pass (11 s)
   signoff: clock-rule-bad-2.0: pass (15 s)
   signoff: grid-2.0: pass (15 s)
   signoff: scan-shift-2.0: pass (2 s)
   signoff: scan-exit-2.0: pass (31 s)
   signoff: four-state-2.0: pass (11 s)
   signoff: four-state-bad-2.0: pass (11 s)
   signoff: equiv-2.0: pass (15 s)
   signoff: held-report-2.0: pass (11 s)
   signoff: class-report-2.0: pass (165 s)
   signoff: timing-2.0: pass (491 s)
   signoff: floorplan-3.0: pass (11 s)
   signoff: floorplan-bad-3.0: pass (13 s)
   signoff: pin-order-bad-3.0: pass (13 s)
   signoff: spares-bad-3.0: pass (14 s)
   signoff: unscanned-bad-3.0: pass (35 s)
   signoff: regions-3.0: pass (5 s)
   signoff: regions-bad-3.0: pass (5 s)
   signoff: vt-3.0: pass (0 s)
   signoff: vt-bad-3.0: pass (1 s)
   signoff: gds-layers-3.0: pass (10 s)
   signoff: gds-layers-bad-3.0: pass (17 s)
   signoff: clocks-3.0: pass (24 s)
   signoff: clock-rule-3.0: pass (12 s)
   signoff: clock-rule-bad-3.0: pass (19 s)
   signoff: grid-3.0: pass (14 s)
   signoff: scan-shift-3.0: pass (2 s)
   signoff: scan-exit-3.0: pass (32 s)
   signoff: four-state-3.0: pass (12 s)
   signoff: four-state-bad-3.0: pass (11 s)
   signoff: equiv-3.0: pass (15 s)
   signoff: held-report-3.0: pass (12 s)
   signoff: class-report-3.0: pass (181 s)
   signoff: timing-3.0: pass (455 s)
   signoff: bench-periods: pass (54 s)
   signoff: bench-periods-bad: pass (51 s)
   signoff: bench-periods-all: pass (248 s)
   signoff: bench-same: pass (74 s)
   signoff: bench-same-bad: pass (77 s)
   signoff: bench-checks-bad: pass (1 s)
   signoff: xbar-proof: pass (16 s)
   signoff: xbar-proof-bad: pass (6 s)
   signoff: table-proof: pass (24 s)
   signoff: table-proof-bad: pass (27 s)
   signoff: access-proof: pass (6 s)
   signoff: access-proof-bad: pass (9 s)
   signoff: regfile-proof: pass (0 s)
   signoff: regfile-proof-bad: pass (3 s)
   signoff: sram-hold-proof: pass (12 s)
   signoff: sram-hold-proof-bad: pass (9 s)
   signoff: ctl-flags: pass (18 s)
   signoff: ctl-flags-bad: pass (21 s)
   signoff: ctl-exit: pass (7 s)
   signoff: ctl-exit-bad: pass (7 s)
   signoff: eco-trial: pass (202 s)
   signoff: eco-trial-bad: pass (24 s)
   signoff: eco-trial-equiv-bad: pass (13 s)
   signoff: failed: none
   105 passed, 0 failed

The four sign-offs ran side by side from about 01:10 to 02:30; the own
checks then ran one after another. Among the compact part's own checks, on
its rebuilt layout: outline of 2,919 sites by 449 rows at 60.2% starting
utilization, pin edges and order equal to 1.0's, six unscanned registers and
the chain list (``floorplan-3.0``, with ``floorplan-bad-3.0``,
``pin-order-bad-3.0``, ``spares-bad-3.0`` and ``unscanned-bad-3.0``
failing as they should); the region table, every region at or under 70% and
136 S and E registers within 7.5 um of the east edge beside the ring pins
(``regions-3.0``); SLVT 0.22% of 39,997 cells; GDS layers; the clock rule;
the grid's track share (M5 9.6%, M6 7.1%, M7 12.2%); scan shift of 16
chains with the exit ordered; the scan exit in one step at 20 of 20 seeds
(0 SRAM enables, 0 words changed, 0 false acknowledges); the four-state
reset; the routed netlist equivalent to the RTL of release 1.1; the held
registers timed as data; the timing by path class (worst +33.9 ps, the ring
input to ``u_ring.ext_valid_q``); and its views, written by ``make views``
and read back by ``make check-views`` against 1.1's budgets, with its
abstract 159.786 by 123.39 um (the routed die) and its pin order equal to
1.0's on every edge (660 north, 660 south, 144 east, 120 west). The flow's
timing report of the rebuilt compact part reads +33.87 ps of setup at SS and
+7.70 ps of hold at FF in functional mode, as its sign-off does.

Not covered by this run: the compact part's floorplan trials (``bands`` and
``tall``, ``compact_floorplan.rst``), which ``make`` builds only when asked
with ``ARRANGEMENT``; the ``--record`` run, which the command refuses beside
``--release`` and which ran on 3bfa1ce (``closure_compact.rst``).
