Release 1.0
===========

Release 1.0 of the operand network is commit b5406bb. ``make release`` ran
from a clean checkout of that commit, with an empty home folder, on 6 cores:
it rebuilt the layout, GDS and views from committed files, ran the sign-off
with its release bars, under which nothing may be pending, and ran the
project's own checks. No row stands in ``signoff/pending``. Later commits
change documents only.

Clean rebuild
-------------

The layout, GDS and views were rebuilt in 220 s. The routed DEF and netlist
came out byte for byte equal to those of the run that recorded
``signoff.csv``.

.. code-block:: text

   signoff: layout: pass (181 s)
   signoff: views: pass (39 s)
   2e2bd240e46f6894d0497c5f737d8498  build/flow/final.def

Release run
-----------

.. code-block:: text

   signoff run -j 6 signoff/opn.toml --release --out build/signoff/opn
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  slack        33 of 33 items passed, 781 s
   PASS  routing      6 of 6 items passed, 1429 s
   PASS  clocks       16 of 16 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 2683 s
   PASS  gatesim      24 of 24 items passed, 2862 s
   PASS  mutants      2 of 2 items passed, 2865 s
           all: 100 % (at least 85), 30 of 30 caught
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 3269 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run holds ``"release": true`` and the verdict
``PASS``. The checks that did not apply: ``frozen`` (the block's own
configuration freezes nothing, each ECO's does), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no view is committed), ``levels`` (the block is
flat) and ``faults`` (no project fault is listed).

Own checks
----------

The 26 own-check steps, each with the log in ``build/signoff_checks``:

.. code-block:: text

   signoff: floorplan: pass (17 s)
   signoff: floorplan-bad: pass (18 s)
   signoff: spares-bad: pass (17 s)
   signoff: vt: pass (1 s)
   signoff: vt-bad: pass (1 s)
   signoff: gds-layers: pass (12 s)
   signoff: gds-layers-bad: pass (20 s)
   signoff: platform: pass (0 s)
   signoff: platform-bad: pass (0 s)
   signoff: views-read: pass (185 s)
   signoff: views-read-bad: pass (211 s)
   signoff: clocks: pass (25 s)
   signoff: clock-rule: pass (18 s)
   signoff: clock-rule-bad: pass (20 s)
   signoff: grid: pass (20 s)
   signoff: scan-shift: pass (2 s)
   signoff: scan-shift-bad: pass (3 s)
   signoff: hazards: pass (573 s)
   signoff: four-state: pass (17 s)
   signoff: four-state-bad: pass (16 s)
   signoff: eco-trial: pass (297 s)
   signoff: eco-trial-bad: pass (36 s)
   signoff: eco-trial-equiv-bad: pass (79 s)
   signoff: failed: none
   26 passed, 0 failed

What the release leaves open
----------------------------

- Hold at FF is met by 0.9 ps at sign-off on an input port (``res_c3_0_data``
  into its R1 register), where the flow reads 10.1 ps. The record of the
  closure gives the cause (``closure_outline.rst``).
- Sign-off holds the clock trunks to the LEF's spacing only, and
  ``make check-clock-rule`` stands in for the rule's spacing.
- DRC ran on 54 of the die's 266 windows drawn by the deck's seed.
- The SRAM is abstract and typical only, so its timing, its power and the IR
  drop over the tables are estimates, and it is a black box in the GDS.
- The metal-only ECO flow has been run on its trial change only. Its
  refusals for a new register behind a clock gate, a new port or a constant
  1, and the stacking of ECOs, have not been exercised.

A CI run (``.ci/run``) in a clean clone of commit a5c9536, whose build inputs
equal those of the release, passed 12 of 12 steps.
