Power grid
==========

The grid of ``flow/pdn.tcl`` was analyzed on the first placement with
``make grid-report`` (``flow/grid_report.tcl``), which also measures the share
of routing tracks that the grid takes on each layer.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54 per net
   * - M5
     - Core straps, VDD and VSS
     - 0.120
     - 5.4
   * - M5
     - Straps over each SRAM, to its M4 supply pins
     - 0.120
     - 2.16
   * - M6
     - Core straps
     - 0.288
     - 10.8
   * - M7
     - Core straps, the block's supply pins
     - 0.544
     - 10.8

Vias between M6 and M7 are cut at a pitch of 0.078 um, which keeps V6 cuts
45 nm apart.

Static IR drop
--------------

The analysis runs at the typical corner (0.70 V) with the default switching
activity, fed at the M7 straps, with each of the 18 SRAMs counted at 4.8 mW
(its view's 2.7 mW clocked plus the specification's 2.0 mW). The total is
114 mW, of which the SRAMs take 86 mW. The figures are estimates, because the
SRAM view is abstract and the activity is not that of the workload.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
     - Limit
   * - VDD
     - 9.6 mV
     - 1.37%
     - 3%
   * - VSS
     - 9.8 mV
     - 1.40%
     - 3%

Track share
-----------

A track counts as blocked where a wire of the layer's minimum width on it
would come closer than the minimum spacing to a grid wire or via. The share is
the blocked track length over all track length in the core.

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

The drop leaves half the budget in hand, so the M6 and M7 pitch could be
widened if the crossbar needs those tracks after detailed routing. The trial
global route did not need them.
