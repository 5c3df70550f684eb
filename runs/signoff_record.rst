Full sign-off with the figures recorded
=======================================

After the fixes of the first full run (``signoff_first.rst``), the committed
flow rebuilt the routed block and its GDS with ``make final gds``, and the
whole sign-off ran once more with ``signoff run -j 8 signoff/opn.toml
--record``. It passed every check and wrote its main figures to
``signoff.csv``, which later full runs are held to within 2%.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 584 s
   PASS  clocks       16 of 16 items passed, 2196 s
   PASS  electrical   13 of 13 items passed, 581 s
   PASS  crossings    7 of 7 items passed, 219 s
   PASS  routing      6 of 6 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 2109 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  gatesim      22 of 22 items passed, 1987 s
   PASS  mutants      2 of 2 items passed, 2166 s
   PASS  power        4 of 4 items passed, 2171 s
   PASS  ir           2 of 2 items passed, 2356 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS opn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First full run
     - This run
   * - Setup slack, func SS
     - 86.7 ps
     - 86.7 ps
   * - Hold slack, func FF
     - 7.9 ps
     - 7.9 ps
   * - Power on the workload
     - not measured
     - 93.1 mW (estimate)
   * - Failed checks
     - drc, crossings, power, ir, record
     - none

Not judged or left out by the command, as its notes say: the drc deck ran on
54 of the die's 266 windows drawn by its seed (a second seed, 54 more, also
passed), the SRAM is a black box in the GDS and its timing and power are
estimates, ASAP7 has no LVS deck and no antenna rules, and the shift mode is
not searched for crossings. Two mutants survive that no port shows (see the
README). The record check compares nothing on the run that writes the file.

Clean rebuild
-------------

``make signoff`` then ran from a clean checkout of commit 94950da with 8
cores. It rebuilt the layout, GDS and views in 208 s, and the netlist and DEF
came out byte for byte equal to those of the recorded run. The sign-off took
2,655 s, and the project's own checks followed.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: scan-shift: pass (3 s)
   signoff: four-state: pass (17 s)
   16 passed, 0 failed

After the second review
-----------------------

The second review (``second_review.rst``) changed the bench, the scan
simulation, the own checks and the documents, and no RTL, constraint or flow
script. ``make signoff`` ran again from a clean checkout of commit e34d6ca
with 8 cores. It rebuilt the layout, GDS and views in 209 s, with a netlist
and DEF byte for byte equal to the recorded run's. The sign-off took 2,363 s.
The ``bench`` and ``gatesim`` checks now include the ``races`` run (12 runs in
all), and the record check held every figure to ``signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1359 s
   PASS  gatesim      24 of 24 items passed, 2352 s
   PASS  mutants      2 of 2 items passed, 2354 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: scan-shift: pass (2 s)
   signoff: scan-shift-bad: pass (2 s)
   signoff: hazards: pass (317 s)
   18 passed, 0 failed

The same two mutants survive as before. A CI run in a clean clone of the same
commit passed all 11 steps.

At the frozen outline
---------------------

The clock rule, the spare cells, the shift-mode case analysis and the timing
ECO stage changed the layout (``closure_outline.rst``). A full run on that
layout passed every check but ``record``, since the exceptions had moved as
intended, and a second run recorded the new figures with ``--record``:

.. code-block:: text

   PASS  size         2 of 2 items passed
           note: the design has 29754 of the 60000 cells planned
   PASS  slack        33 of 33 items passed, 687 s
   PASS  routing      6 of 6 items passed, 1584 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS opn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that moved, against the first recorded run:

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Frozen outline
   * - Setup slack, SS
     - +86.7 ps
     - +97.4 ps
   * - Hold slack, FF
     - +7.9 ps
     - +0.9 ps
   * - Exceptions, excepted endpoints
     - 12, 8,658
     - 14, 538
   * - Cell area
     - 6,144.8 um2
     - 6,193.1 um2 (spare cells in)
   * - Wire length
     - 417,267 um
     - 418,056 um
   * - Power on the workload
     - 93.1 mW
     - 92.5 mW
