Trial metal-only ECO
====================

The trial change (``tests/cases/eco_trial``) registers ``ctl_irq`` in
``ctl_clk``, so that the OR of the flag synchronizers cannot glitch at the
pin, and reports a staged low half (``staging_loaded``) in bit 31 of the
status word. ``tb.patch`` adds that bit to the reference model. It was run
with ``make eco-trial`` on the routed and filled database with spare cells,
``build/flow/final.odb``, which was used as it was.

The comparison with the frozen netlist found exactly the three points that
the RTL changes:

.. code-block:: text

   eco_patch: 9398 points compared, 2 changed, 1 new, 0 gone
   eco_patch: port      port ctl_irq
   eco_patch: pin       u_ctl.response_rdata[31] D
   eco_patch: register  u_ctl.ctl_irq D
   eco_patch: cone of 2 gates over 7 frozen signals into 3 points

A first version cut the cone of ``response_rdata[31]`` only at nets equal to
frozen ones. The patched synthesis had rebuilt the OR of the nine tables'
read words behind that bit, so the cut reached back to 36 table outputs and
the patch mapped to 22 spare gates. The flow now also tries the old net OR a
single term of the new logic, which here is the status select AND
``staging_loaded``, and the patch fell to five gates. The same comparison of
the frozen synthesis netlist with the frozen layout finds no changed point, and
the flow then stops with "nothing to patch".

The new register is held by a spare flop on ``ctl_clk``. The equivalence
checker pairs registers by name, and with the flop under its spare name it had
given no answer after ten minutes, so the proof now runs on a netlist copy in
which that flop carries the register's name.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance from the cone's centre (um)
   * - spare_3_1_nand_0, spare_3_1_nand_1, spare_3_1_inv_1
     - status bit 31: old value OR (status select AND staging_loaded)
     - 3.6 to 4.3
   * - spare_3_1_nor_0
     - D of the new register: not reset AND OR of the flags
     - 13.9
   * - spare_3_0_flop_0
     - the new register ``u_ctl.ctl_irq``
     - 16.1
   * - spare_3_1_inv_0
     - drives the port ``ctl_irq`` from the flop's QN
     - 12.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare-cell database
     - Trial ECO
   * - Cells, fill and taps included
     - 370,892
     - 370,892, none added, removed, resized or moved
   * - Nets routed again
     - none
     - 13, with 0 router violations
   * - Setup and hold slack at sign-off (ps)
     - 97.4 and 0.9
     - 97.4 and 0.9
   * - Setup and hold slack in the flow's own report (ps)
     - 86.6 and 7.9
     - 86.6 and 8.0
   * - Timed endpoints at sign-off
     - 33,170
     - 33,172
   * - Run time of the layout step
     - none
     - 16 s

Sign-off on the trial's own configuration (``tests/cases/eco_trial/opn.toml``),
one group set per run, each in its own folder under ``build/eco/trial``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 170 s
   PASS  frozen       7 of 7 items passed, 234 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  bench        16 of 16 items passed, 494 s
   PASS  crossings    7 of 7 items passed, 152 s
   PASS  parasitics, electrical, slack, corners, constrained, exceptions, clocks, sdc
   figures: period_ns=1 setup_slack_ns=0.097403 hold_slack_ns=0.000898 timed_endpoints=33172
   goals: cells_added 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 13 (at most 40)

The ECO's own goals were judged in a run of ``frozen`` and ``goals`` alone,
which lacked the bench and placement figures that the block's goals need, so
those three goals were not judged there. The worst setup and hold slacks are
those of the spare-cell database before the ECO (97.4 ps and 0.9 ps, the hold
path from ``res_c3_0_data[27]`` into ``u_result_in`` at the fast corner), so
the trial moved neither. The timing run took 30 minutes at four cores, most of
it in the exception audit.

``frozen`` reported 0 changes in placement, base layers, clock tree, pins, pin
order, outline and ports (cells_added, cells_removed, cells_resized and
cells_moved all 0, nets_rerouted 13). The equivalence check proved the ECO
netlist equal to the patched RTL (2,096 points, 18 s). The bench on the
patched RTL without ``tb.patch`` fails two runs (handshake and test_mode) on
the status word, which shows that the model change is needed.

The flow refused the inputs it must refuse. A change to odd parity on the
command words (``tests/cases/eco_trial_bad``) changes 301 registers and maps
to 584 gates, and stopped before any edit:

.. code-block:: text

   spare_eco: FAIL 382 of 584 cells find no free spare of their kind within 60 um
   spare_eco:   177 more NAND2x1_ASAP7_75t_L wanted, 8 of them left elsewhere on the die
   spare_eco:   202 more INVx2_ASAP7_75t_L wanted, 6 of them left elsewhere on the die

The frozen netlist against the trial's patched RTL fails equivalence at
``ctl_irq`` (``make eco-trial-equiv-bad``).

Not run on the trial: DRC, LVS, gate-level simulation, coverage, mutants,
power and IR drop. The router's DRT-1231 stop, seen on other routed ECOs, did
not occur. The check in the ECO script that the cells are unchanged was never
seen to fail; sign-off's ``frozen`` check covers the same ground.
The testbench then gained the SRAM enable and request-cycle checks, and the
trial's model patch was taken onto it. ``make eco-trial`` on the signed-off
database passed ``equiv`` (6 of 6) and ``frozen`` (7 of 7) again, and the
trial's bench passed 16 of 16.
