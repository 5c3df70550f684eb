Own checks on the routed block
==============================

These are the project's own checks of the targets that the sign-off command
does not measure, run by ``make release`` from a clean checkout on the routed
block of ``make final`` and its GDS, the database that the same run's
sign-off judged (``release.rst``). Each one was also run on a bad input and
failed there, as the ``-bad`` targets show.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
     - Bad input
   * - Outline, starting utilization, keep-outs, pin sides, macro
       orientation, spare cells, scan chains, routing layers
     - ``make check-floorplan CHECK_DEF=build/flow/final.def``
     - PASS: ratio 1.2953 (die), 47.00% starting utilization (47.31% with
       the 624 spare cells), 18 SRAMs in N or FN, pins 660 north, 660 south,
       144 east, 120 west, 48 spare groups tied low with open outputs, 16
       chains (498 to 499 cells on ``clk``, 97 on ``ctl_clk``), 48 spare
       flops in no chain
     - An SRAM turned R90 fails; a spare group tied high fails
   * - SLVT share
     - ``make check-vt VT_NETLIST=build/flow/final.v``
     - PASS: 0.17% of 38,571 cells
     - An all-SLVT copy fails
   * - No shape or via above M7 in the GDS
     - ``make check-gds``
     - PASS
     - A copy with an M8 strap and a V7 via fails
   * - Derived technology stops at M7
     - ``make check-platform``
     - PASS
     - A copy with M8 fails
   * - Hand-off views read back (netlist, SPEF, SDC by mode, Liberty at SS,
       TT and FF against the port budgets, LEF abstract, GDS)
     - ``make check-views``
     - PASS
     - ``make check-views-bad``: 27 faults planted in copies of the views,
       each reported
   * - Clock trunks keep the double spacing of their rule on M4 to M7
     - ``make check-clock-rule``
     - PASS: 37 ruled nets, 533 segments, no signal or clock shape closer
       than the rule
     - A copy with one trunk wire at the default spacing fails (34 shapes)
   * - Scan shift through every chain, tables kept across shift, control
       port cleared by the specified exit
     - ``make scan-sim SCAN_NETLIST=build/flow/final.v``
     - PASS: 1,431 bits compared with none wrong (965 on ``clk``, 466 on
       ``ctl_clk``), 18 table words kept, port cleared
     - ``make scan-sim-bad`` (``test_mode`` lowered with the resets) fails
   * - Bench runs catch the reviewed control hazards and the two formerly
       surviving mutants
     - ``make check-hazards``
     - PASS: eight RTL copies, each failed by its run
     - A copy whose hazard goes unseen fails the check
   * - No control output unknown after reset (four states, from all X)
     - ``make xprop-sim XPROP_NETLIST=build/flow/final.v``
     - PASS
     - A copy with an unreset ``ctl_irq`` fails
   * - Metal-only ECO flow on its trial change
     - ``make eco-trial``
     - PASS: five spare gates and one spare flop, 13 nets rerouted, no cell
       moved, sign-off ``frozen`` and ``equiv`` pass (``eco_trial.rst``)
     - ``make eco-trial-bad`` (too large for the spares) stops before any
       edit; ``make eco-trial-equiv-bad`` fails equivalence
   * - Clock insertion delay and skew by corner
     - ``make clock-report``
     - See below
     -
   * - Grid track share and estimated IR drop
     - ``make grid-report``
     - See below
     -

.. code-block:: text

   corner   clock    wires     registers    min    mean     max   skew   slew (ps)
   slow     clk      extracted   7526   213.3   224.9   245.4   32.1   41.4   SRAM 18 at 207.1 to 218.2
   slow     ctl_clk  extracted     99    91.5    96.4    98.5    7.0   26.3
   typical  clk      extracted   7526   159.0   168.9   183.1   24.2   29.6   SRAM 18 at 155.7 to 166.7
   typical  ctl_clk  extracted     99    67.9    71.3    72.5    4.6   18.8
   fast     clk      extracted   7526   128.3   137.5   151.1   22.7   24.4   SRAM 18 at 125.7 to 138.0
   fast     ctl_clk  extracted     99    54.3    57.1    58.1    3.7   15.2

.. code-block:: text

   Power grid of build/flow/final.odb
   SRAMs: 18 at 4.8 mW each
   IR drop VDD: 9.63 mV, 1.38% of 0.70 V
   IR drop VSS: 9.79 mV, 1.40% of 0.70 V
   Layer  Direction    Tracks Grid share
   M1     vertical       4953      17.2%
   M2     horizontal     3557       9.3%
   M3     vertical       4953       0.6%
   M4     horizontal     2857       1.3%
   M5     vertical       3715       8.8%
   M6     horizontal     2143       7.3%
   M7     vertical       2786      12.2%

The grid report's drop is the flow's own estimate with every SRAM at 4.8 mW.
The sign-off ``ir`` check, at the workload's power, read 1.01% on VDD and
0.98% on VSS (``track_share.rst``). Both rest on the abstract SRAM view and
are estimates. Flat timing across a hierarchy does not apply, because the
block is flat.
