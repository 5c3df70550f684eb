Own checks on the routed block
==============================

These are the project's own checks of the targets that the sign-off command
does not measure, run on the routed block of ``make final`` and its GDS, the
same database that the first full sign-off judged. The scan and hazard rows
are from the clean rebuild after the second review (``signoff_record.rst``). Each one was also run on a
bad input and failed there, as the ``-bad`` targets show.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
     - Bad input
   * - Outline, starting utilization, keep-outs, pin sides, macro
       orientation, scan chains, routing layers
     - ``make check-floorplan CHECK_DEF=build/flow/final.def``
     - PASS: ratio 1.2953 (die), 47.00% starting utilization, 18 SRAMs in N
       or FN, pins 660 north, 660 south, 144 east, 120 west, 16 chains
       (498 to 499 cells on ``clk``, 97 on ``ctl_clk``)
     - An SRAM turned R90 fails
   * - SLVT share
     - ``make check-vt VT_NETLIST=build/flow/final.v``
     - PASS: 0.10% of 38,179 cells
     - An all-SLVT copy fails
   * - No shape or via above M7 in the GDS
     - ``make check-gds``
     - PASS
     - A copy with an M8 strap and a V7 via fails
   * - Derived technology stops at M7
     - ``make check-platform``
     - PASS
     - A copy with M8 fails
   * - Scan shift through every chain, tables kept across shift, control
       port cleared by the specified exit
     - ``make scan-sim SCAN_NETLIST=build/flow/final.v``
     - PASS: 1,431 bits compared with none wrong (965 on ``clk``, 466 on
       ``ctl_clk``), 0 SRAM clock edges with chip enable from shift to the
       end of reset, no ``ctl_ack`` without a request, ``STATUS`` 0,
       ``FLAGS`` 0x400, ``READ_SEL`` 0, ``READ_HI`` 0, ``LOAD_HI`` refused,
       18 words read back
     - Wrong chain lengths fail, and ``make scan-sim-bad`` (``test_mode``
       lowered with the resets) fails with 6 SRAM enables
   * - Bench runs catch the reviewed control hazards
     - ``make check-hazards``
     - PASS: four RTL copies, each failed by its run (``second_review.rst``)
     - A copy whose hazard goes unseen fails the check, as the first version
       of the reset race showed
   * - No control output unknown after reset (four states, from all X)
     - ``make xprop-sim XPROP_NETLIST=build/flow/final.v``
     - PASS: every output but ``scan_out`` defined for 300 ``ctl_clk``
       cycles; a STATUS read answers defined
     - A copy with an unreset ``ctl_irq`` fails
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
   slow     clk      extracted   7480   187.2   205.4   223.1   35.9   34.0   SRAM 18 at 179.4 to 197.9
   slow     ctl_clk  extracted     97   115.2   117.3   118.3    3.0   29.9
   typical  clk      extracted   7480   137.3   151.3   164.1   26.8   24.9   SRAM 18 at 130.9 to 149.0
   typical  ctl_clk  extracted     97    85.1    86.8    87.8    2.7   20.9
   fast     clk      extracted   7480   109.2   121.4   133.1   23.9   21.8   SRAM 18 at 103.7 to 122.0
   fast     ctl_clk  extracted     97    67.9    69.5    70.6    2.7   16.5

.. code-block:: text

   SRAMs: 18 at 4.8 mW each
   IR drop VDD: 9.62 mV, 1.37% of 0.70 V
   IR drop VSS: 9.77 mV, 1.40% of 0.70 V
   Layer  Direction    Tracks Grid share
   M1     vertical       4953      17.2%
   M2     horizontal     3557       9.3%
   M3     vertical       4953       0.6%
   M4     horizontal     2857       1.3%
   M5     vertical       3715       8.8%
   M6     horizontal     2143       7.3%
   M7     vertical       2786      12.2%

The grid report's drop is the flow's own estimate on the placed block with
every SRAM at 4.8 mW. The sign-off ``ir`` check on the routed block, at the
workload's power, read 1.02% on VDD and 1.10% on VSS. Both rest on the
abstract SRAM view and are estimates. Flat timing across a hierarchy does not
apply, because the block is flat.
