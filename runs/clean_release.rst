Clean-checkout release of the three releases
============================================

``make release`` (``SIGNOFF_CORES=15 make release THREADS=8``, with an empty
``HOME``, ``FLOW_HOME=/opt/orfs/flow`` and an empty build folder) ran from a
clean clone of commit 27d3422 from 06:23 to 07:51 UTC on 2026-12-23
(1 h 28 min), nothing else running on the machine. It rebuilt release 1.0,
the 1.2 GHz grade (release 2.0) and the compact outline (release 3.0) from
the RTL to GDS and the hand-off views, signed off the three with the release
bars, side by side with five cores each, and ran every own check of the
three. It ended with ``95 passed, 0 failed``: 4 build steps, 3 sign-off
runs and 88 own checks, each ``-bad`` check failing on its bad input as it
must.

The verdicts, each with the release bars and nothing pending
(``signoff/pending`` holds no row; ``signoff lock``: LOCK PASS):

.. code-block:: text

   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ``record`` check passed 19 of 19: every figure lies within its bar of
the release's row of ``runs/signoff.csv``, written by the ``--record`` run
of ``control_reset.rst``. The figures of this run:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Release
     - Setup (SS)
     - Hold (FF)
     - Power
     - Mutants (all, control)
   * - 1.0
     - +93.82 ps at 1,000 ps
     - +7.00 ps
     - 92.74 mW
     - 30 of 30, 20 of 20
   * - 2.0
     - +35.58 ps at 833 ps
     - +6.24 ps
     - 110.97 mW
     - 29 of 30 (survivor 26, lane 13 decode), 20 of 20
   * - 3.0
     - +109.85 ps at 1,000 ps
     - +7.68 ps
     - 92.79 mW
     - 30 of 30, 20 of 20

Release 2.0's sign-off, excerpt (``build/signoff/opn_1200``, five cores,
2,095 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  slack        33 of 33 items passed, 740 s
   PASS  bench        16 of 16 items passed, 745 s
   PASS  power        4 of 4 items passed, 1859 s
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 1997 s
   PASS  gatesim      24 of 24 items passed, 2000 s
   PASS  mutants      2 of 2 items passed, 2089 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS opn_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layouts are those that ``control_reset.rst`` signed off: the rebuilt
``final.odb``, ``final.def`` and ``final.v`` of each release have the same
SHA-256 as the in-place builds of that record, and the GDS files differ from
them only in the date stamps of their library and structure headers (a
record-by-record comparison), the SPEF files only in their ``*DATE`` line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release
     - Rebuilt ``final.def``, ``final.v`` (MD5)
   * - 1.0 (``build/flow``)
     - f2107abe481a64a91b5f2ebdfdf55d53, 4e72872f7c192ebf149bae2c408f867c
   * - 2.0 (``build/grade_1200/flow``)
     - 70f12fbde2ee2f32ddebe5bfe92467ae, 39f128bc50fa03d28beb6f069bab0597
   * - 3.0 (``build/compact/flow``)
     - 3928ed44dc817d71aa8a6425f0420faa, 80aea7231a3beee58dd904fe817ddea6

The longest steps: the three sign-off runs (2,023 s, 2,095 s and 1,771 s,
side by side), ``check-views-bad`` 515 s, ``check-hazards`` 307 s, the
timing reports of 2.0 and 3.0 (291 s, 274 s), ``check-views`` 251 s. Each
layout took 93 to 134 s from the RTL to GDS.

The commits after 27d3422 change this record, ``runs/README.rst`` and the
README only, none of which a build step or the sign-off reads.
