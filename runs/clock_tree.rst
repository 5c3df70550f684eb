Clock tree and repair
=====================

The placed design of ``make place`` was given its clock trees and repaired
with ``make cts`` (``flow/cts.tcl``). Both trees are built from LVT buffers,
with clock wires estimated on M5. The 18 SRAM clock pins sit behind their own
clock gates, whose clock pins are sinks of the register tree. Repair then
runs in one session with the SS and FF views (the SRAM's typical view in
both), setup at the slow corner with 20 ps of margin and hold at both corners
with 10 ps. Latencies below come from ``flow/clock_report.tcl``, one corner a
session, as the mean of the early and late arrival at each register's clock
pin. SRAM figures are estimates, because the SRAM view is typical only.

Skew bound
----------

The first tree was built with the tree builder's defaults. It balanced the
registers to 25 ps, but clocked the SRAMs about 120 ps ahead of them and put
the registers 90 ps later than they need be. A skew bound of 30 ps (kept with
the tool's options in ``tools/``) brought the SRAM pins inside the register
spread and cut the insertion delay.

.. list-table::
   :header-rows: 1

   * - Tree (slow corner, estimated wires)
     - Register latency
     - Register skew
     - SRAM clock pins
     - Setup before repair
     - Hold before repair
   * - Default
     - 288 to 313 ps
     - 24.5 ps
     - 170 to 181 ps
     - 51.0 ps
     - -54.5 ps
   * - Skew bound 30 ps
     - 195 to 225 ps
     - 30.5 ps
     - 186 to 202 ps
     - 112.2 ps
     - -46.5 ps

Scan enable in the repair mode
------------------------------

Hold repair must see the scan shift paths, which the functional mode hides
under ``set_case_analysis 0`` on ``scan_en``. The flow therefore times its own
mode (``flow/repair.sdc``): the functional constraints with ``scan_en`` and
``test_mode`` left free. In the first try, setup from ``scan_en`` was then
timed at 1 GHz and failed by 264 to 299 ps through its eight-level buffer
tree into every scan flop and clock gate. Both pins are static in functional
operation and sign-off times them only at the 10 ns shift period, so the
repair mode sets a false path for setup from them. Their hold stays timed.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_table[2].u_table.g_bank[1].u_sram.u_clock_gate.u_icg
   ...
                               -299.2   slack (VIOLATED)

Hold repair
-----------

Before hold repair, 848 endpoints missed hold and 713 more came within the
10 ps margin. Most of the misses are registers behind input ports (514 result,
137 ring and 32 control registers), whose input delay of 0 ps at the mean
clock arrival leaves them 25 to 46 ps short, then 124 scan inputs and 41 SRAM
inputs. The ``HB`` delay cells are barred by the platform's cell list, so
repair used ``BUFx2`` and needed about four for each port register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Worst hold
     - Hold buffers added
     - Clock buffers
     - Utilization
   * - Placement, ideal clocks
     - 140.2 ps
     - 10.3 ps
     -
     -
     - 51.8%
   * - Tree built
     - 112.2 ps
     - -46.5 ps
     -
     - 643
     -
   * - Repaired
     - 87.4 ps
     - 10.0 ps
     - 3,291
     - 643
     - 53%

Clock figures of the routed block, on extracted wires:

.. code-block:: text

   corner   clock    wires     registers    min    mean     max   skew   slew (ps)
   slow     clk      extracted   7480   187.2   205.4   223.1   35.9   34.0   SRAM 18 at 179.4 to 197.9
   slow     ctl_clk  extracted     97   115.2   117.3   118.3    3.0   29.9
   typical  clk      extracted   7480   137.3   151.3   164.1   26.8   24.9   SRAM 18 at 130.9 to 149.0
   typical  ctl_clk  extracted     97    85.1    86.8    87.8    2.7   20.9
   fast     clk      extracted   7480   109.2   121.4   133.1   23.9   21.8   SRAM 18 at 103.7 to 122.0
   fast     ctl_clk  extracted     97    67.9    69.5    70.6    2.7   16.5

The largest clock slew at a register is 24.9 ps at the typical corner,
against the 60 ps limit.
