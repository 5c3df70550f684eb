First full sign-off
===================

The routed block of ``make final``, its GDS from ``make gds`` and the first
synthesized netlist went through ``signoff run signoff/opn.toml`` with all
checks, on 8 cores. The SRAM timing and power rest on its typical-only view
and are estimates.

First attempt
-------------

Every check that reads the layout stopped at once, because the DEF did not
parse against the kit's full technology. The clock tree's non-default rule
named M1 to M7 only (see ``routing.rst``). The tree was rebuilt without the
rule, and the stages from the clock tree on were run again.

.. code-block:: text

   ERROR placement    0 of 1 items passed, 10 s
           error run: openroad exited with 1: [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M8.

Second attempt
--------------

.. code-block:: text

   PASS  slack        33 of 33 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 1655 s
   PASS  electrical   13 of 13 items passed, 459 s
   PASS  routing      6 of 6 items passed, 998 s
   PASS  lvs          7 of 7 items passed, 349 s
   FAIL  drc          3 of 4 items passed, 1834 s
           fail rule/M4.S.2: 136 of 'Min. horizontal spacing between M4 : 40nm' at (131.65, 38.80) in opn, (131.62, 38.80) in opn, (131.65, 37.21) in opn and 133 more; stock blocks have none
   FAIL  crossings    7 of 8 items passed, 791 s
           fail other/rst_n: ctl_rst_n: matches no crossing that an earlier entry has not taken
   ERROR power        0 of 1 items passed, 295 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   ERROR ir           0 of 1 items passed, 295 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for opn: run once with --record, and commit it
   SIGNOFF FAIL opn (not signed off): 24 passed; failed: crossings, power, ir, drc, record

Each failing item and its cause:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Fix
   * - drc, rule M4.S.2
     - 136 markers in 54 of 266 windows
     - The GDS drew the SRAM as its LEF abstract. The fake SRAM's signal pins
       end 24 nm short of its own M4 supply pins, so every pin that the
       router reaches breaks the 40 nm end spacing. The kit has no layout
       for the SRAM.
     - The merge leaves the SRAM an empty cell, as sign-off takes a macro
       with no GDS for a black box.
   * - crossings, ``other/rst_n``
     - 1 of 8 items
     - The entry for the reset bypass names shift mode, which the check does
       not search, and the reset entry of func mode has already taken both
       pins.
     - Configuration: the entry is dropped from ``signoff/opn.toml``.
   * - power, ir
     - not measured
     - ``[power]`` named the workload run by its old name, before the bench
       runs got their seeds.
     - Configuration: ``workload = "test=workload,seed=1"``.
   * - record
     - no row
     - No run was recorded yet.
     - A run with ``--record``, and ``runs/signoff.csv`` committed.

None of these is a timing, slew or clock fault of the flow, so no ECO was
needed on the routed database.

Reruns
------

The failing groups were run again with ``--only``, each into its own folder,
on the same routed database: ``drc`` and ``lvs`` on the new GDS, and
``power``, ``ir`` and ``crossings`` with the corrected configuration.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 197 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34
   PASS  drc          3 of 3 items passed, 697 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
   PASS  crossings    7 of 7 items passed, 168 s
   PASS  power        4 of 4 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1876 s
           note: static, with ideal supplies: VDD over its 17 pin shapes on M7; VSS over its 17 pin shapes on M7

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Rerun
   * - drc
     - 136 markers (M4.S.2)
     - 0 markers
   * - lvs
     - pass
     - pass
   * - crossings
     - 1 item failed
     - pass
   * - power
     - not measured
     - 93.1 mW, SRAMs 62.9 mW (estimate)
   * - ir
     - not measured
     - VDD 1.02%, VSS 1.10% (7.7 mV), limit 3%
   * - record
     - no row
     - not run again

A second drc rerun with ``--seed 2`` drew 54 other windows and passed too
(108 of 266 windows checked in all). Still open: the ``record`` check, and a
whole run on one checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
   * - func
     - SS
     - 86.7 ps
     - 24.5 ps
   * - func
     - TT
     - 155.7 ps
     - 15.3 ps
   * - func
     - FF
     - 191.3 ps
     - 7.9 ps
   * - shift
     - SS
     - 252.3 ps
     - 24.5 ps
   * - shift
     - TT
     - 462.1 ps
     - 15.3 ps
   * - shift
     - FF
     - 570.2 ps
     - 7.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow's own report
   * - Clock latency of ``clk`` (SS, mean)
     - 205.6 ps
     - 205.4 ps
   * - Clock skew
     - 35.5 ps
     - 35.9 ps (SS)
   * - Port skew
     - 18.0 ps (limit 50)
     -
   * - Clock slew at registers (TT)
     - 24.6 ps (limit 60)
     - 24.9 ps
   * - Worst setup, func SS
     - 86.7 ps
     - 78.1 ps
   * - Worst hold, func FF
     - 7.9 ps
     - 9.2 ps
   * - Router violations
     - 0
     - 0
   * - Utilization
     - 53.5%
     - 54%
   * - Cell area, without fill and taps
     - 6,144.8 um2
     -
   * - Wire length
     - 417.3 mm, 522,478 vias
     - 417.3 mm

The worst setup path runs from ``ring_in_data[11]`` to
``u_ring.g_extract[0].data[11]``. The worst hold path, at FF, is the scan
shift path from ``g_rf[1].u_regfile.opd_data[24]`` into
``g_rf[1].u_regfile.g_entry[6].data[7]`` (``SI``), the same that the flow's
own report names. Sign-off reads it 1.3 ps below the flow, within the 10 ps
that the repair keeps in hand.
