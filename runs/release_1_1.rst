Release 1.1
===========

``make release`` (``SIGNOFF_CORES=14 make release THREADS=8``, with an empty
``HOME``) ran from a clean clone of commit 3cc558b into an empty build
folder, from 15:23 to 16:57 on 2026-12-20. It rebuilt release 1.0, built the
scan exit change on it, signed off both with the release bars (the two
sign-offs side by side, seven cores each) and ran every own check: **37 of
37 steps passed**. Later commits change documents only.

Both releases rebuilt byte for byte:

- Release 1.0: ``build/flow/final.def`` and ``final.v`` are byte for byte
  those of the release 1.0 run from commit b5406bb (MD5 2e2bd240... and
  bf0689f1...). The GDS differs only in the dates of its library and cell
  header records (101 BGNLIB and BGNSTR records; every other record equal).
- Release 1.1: ``build/eco/scan_exit/final.def`` and ``final.v`` are byte
  for byte those of the recorded sign-off of the change
  (``runs/eco_scan_exit.rst``; MD5 73154094... and dff24542...), and its
  GDS differs in the same header dates alone.

The verdicts:

.. code-block:: text

   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn-eco-scan_exit: 30 passed; not applicable: antenna, rebuilt, levels, faults

The change's sign-off ran with ``--release``, so its ``record`` check
compared its 19 figures with the row written by the recorded run and
passed. In ``make eco`` the equivalence checker proved the ECO netlist equal
to the netlist synthesized from the patched RTL register by register, and
that netlist equal to the patched RTL, both with ``test_mode`` free
(``tools/README.rst`` names the tool and its modes).

The scan exit in one step, 36 phase pairs in each of seeds 1 to 20:

.. code-block:: text

   scan-exit-sweep: 20 of 20 seeds pass                  (release 1.1 netlist)
   scan-exit-sweep-bad: 20 of 20 seeds fail, 0 pass      (release 1.0 netlist)

Every step, with its time in seconds:

.. code-block:: text

   signoff: layout: pass (148 s)
   signoff: views: pass (35 s)
   signoff: eco-scan_exit: pass (140 s)
   signoff: eco-scan_exit-signoff: pass (3297 s)
   signoff: signoff: pass (2676 s)
   signoff: floorplan: pass (14 s)
   signoff: floorplan-bad: pass (16 s)
   signoff: spares-bad: pass (12 s)
   signoff: vt: pass (1 s)
   signoff: vt-bad: pass (1 s)
   signoff: gds-layers: pass (12 s)
   signoff: gds-layers-bad: pass (17 s)
   signoff: platform: pass (0 s)
   signoff: platform-bad: pass (0 s)
   signoff: views-read: pass (197 s)
   signoff: views-read-bad: pass (215 s)
   signoff: clocks: pass (21 s)
   signoff: clock-rule: pass (18 s)
   signoff: clock-rule-bad: pass (21 s)
   signoff: grid: pass (21 s)
   signoff: scan-shift: pass (2 s)
   signoff: scan-shift-bad: pass (2 s)
   signoff: scan-exit-1.0-fails: pass (48 s)
   signoff: hazards: pass (565 s)
   signoff: four-state: pass (17 s)
   signoff: four-state-bad: pass (15 s)
   signoff: eco-scan_exit-views-read: pass (228 s)
   signoff: eco-scan_exit-scan-shift: pass (2 s)
   signoff: eco-scan_exit-four-state: pass (15 s)
   signoff: eco-scan_exit-model-bad: pass (74 s)
   signoff: scan-exit-1.1: pass (37 s)
   signoff: held-proof: pass (1 s)
   signoff: held-proof-bad: pass (2 s)
   signoff: eco-scan_exit-report: pass (48 s)
   signoff: eco-trial: pass (313 s)
   signoff: eco-trial-bad: pass (38 s)
   signoff: eco-trial-equiv-bad: pass (19 s)
   signoff: failed: none
   37 passed, 0 failed

After the release run
---------------------

Commits ff330c6 and 39af38f then made ``make views`` also write the views
of release 1.1 once its ECO database is built, and ``make check-views`` read
back those of both releases, building the ECO database first where it is
missing (before, ``make eco-views`` and ``make eco-check-views`` did this,
and the release run above ran them as ``eco-scan_exit-views-read``). In a
clean clone of 39af38f with an empty ``HOME``, ``make views`` and then
``make check-views`` ran:

.. code-block:: text

   views: build/views holds opn.gds opn.v opn.spef opn.lef opn_ss.lib opn_tt.lib opn_ff.lib opn_func.sdc opn_shift.sdc
   views: scan_exit has no layout yet (make eco ECO=scan_exit), so its views are not written now
   check-views: build/views PASS
   check-views: building release scan_exit first
   check-views: build/eco/scan_exit/views PASS
   check-views: PASS

The whole release was not run again on these commits; its sign-offs and
other steps do not depend on them.
