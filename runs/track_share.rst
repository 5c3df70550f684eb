Track share and IR drop
=======================

The requirements ask for the share of routing tracks that the grid takes on
each layer from M1 to M7, next to the IR drop that the grid gives. Both come
from the final grid of the signed-off layout (clock rule and spare cells in).
The share is from ``make grid-report``, which reads ``final.odb``. A track
counts as taken where a wire of the layer's minimum width on it would come
closer than the minimum spacing to a grid wire or via. The drops are those of
the sign-off run that recorded ``runs/signoff.csv`` (check ``ir``), with the
workload's power, and of the grid report's own estimate with each SRAM at
4.8 mW (its view's clocked power plus the 2.0 mW of the specification).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Tracks
     - Taken by the grid
   * - M1
     - vertical
     - 4,953
     - 17.2%
   * - M2
     - horizontal
     - 3,557
     - 9.3%
   * - M3
     - vertical
     - 4,953
     - 0.6%
   * - M4
     - horizontal
     - 2,857
     - 1.3%
   * - M5
     - vertical
     - 3,715
     - 8.8%
   * - M6
     - horizontal
     - 2,143
     - 7.3%
   * - M7
     - vertical
     - 2,786
     - 12.2%

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off ``ir`` (workload power)
     - Grid report (SRAMs at 4.8 mW)
     - Limit
   * - ``VDD``
     - 1.01% (7.1 mV)
     - 1.38% (9.6 mV)
     - 3%
   * - ``VSS``
     - 0.98% (6.8 mV)
     - 1.40% (9.8 mV)
     - 3%

.. code-block:: text

   Power grid of build/flow/final.odb
   SRAMs: 18 at 4.8 mW each
   IR drop VDD: 9.63 mV, 1.38% of 0.70 V
   IR drop VSS: 9.79 mV, 1.40% of 0.70 V

   PASS  ir           2 of 2 items passed
           drop/VDD 1.0131 % (at most 3), 7.09 mV at _3886_ (76.572, 47.25)
           drop/VSS 0.97557 % (at most 3), 6.83 mV at u_result_in.g_port[14].data[16]$_DFF_P_ (113.805, 48.6)

Both drops rest on the SRAM's abstract view and are estimates. The grid did
not change from the first layout, so the shares are the same as those of the
first placement (``power_grid.rst``).
