First placement
===============

The first synthesized netlist (29,789 cells) was floorplanned, scan-swapped,
placed, stitched and repaired at the slow corner with ``make place``, then
routed globally with ``make route-trial``. Clocks are still ideal, so no clock
tree latency or skew is in these figures. The SRAM timing rests on its
typical-only view with a 10% derate and is an estimate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 178.308 x 137.160 um (1.30:1), 24,457 um2
   * - Die
     - 180.468 x 139.320 um
   * - Starting utilization
     - 47.0% (4,744 um2 of cells and 6,751 um2 of SRAMs)
   * - Cluster columns
     - 4 of 37.86 um, east strip 26.86 um
   * - Table pairs
     - 24.86 um wide, 7.0 um channel, banks 0 in FN and 1 in N
   * - SRAM bands
     - north from y = 90.72 um, south from y = 6.48 um, about 6 um below and above the pin edges
   * - Taps
     - 733 taps and 3,640 end caps, 25 um apart
   * - Pins
     - 1,584, on M3 (north, south) and M4 (east, west)

Placement
---------

Scan flops replaced the 7,577 plain flops. Port buffers (665 in, 915 out)
went in after the stitch, and repair added 24 buffers. Utilization after
placement is 51.8%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - TNS
     - Worst hold slack
     - Overflow
     - Area (um2)
   * - Global placement
     - 161.1 ps
     - 0
     -
     -
     -
   * - Placement, repaired
     - 140.2 ps
     - 0
     - 10.3 ps
     -
     - 12,632
   * - Trial global route
     - 139.5 ps
     - 0
     -
     - 0 tracks
     - 12,632

The worst setup path runs from ``ring_in_tag[0]`` (650 ps input delay)
through the tag compare to ``u_ring.ext_valid_q``, and uses 150 ps of the
station's 350 ps. Next come the ring table's command register, fed by the bank
select and the parity tree (190 ps), and the ``ring_out_*`` ports (190 ps).
The longest crossbar path, R1 to X, has 446 ps of slack, and X to O 454 ps.
No RTL change is needed for timing at this stage. SLVT cells are 52 of 33,641
(0.2%).

Routing estimate
----------------

The trial global route uses 24.3% of the derated tracks on M2 to M7 and leaves
no overflow. 149 gcell edges run over the adjusted capacity by 153 tracks, all
of them with free tracks left. The tightest window, at (55.9, 58.1) um in the
crossbar band, reaches 108% of what detailed routing can fill, and 1.1% of the
die is above 100%. Wire length is 504 mm.

The global placement density was raised from 0.65 to 0.70. At 0.65 the trial
route ran 821 gcell edges over the adjusted capacity, against 149 at 0.70,
with the same slack to within 2 ps.

.. list-table::
   :header-rows: 1

   * - Density
     - Setup slack
     - Edges over adjusted capacity
     - Wire length
   * - 0.65
     - 140.1 ps
     - 821
     - 513 mm
   * - 0.70
     - 139.5 ps
     - 149
     - 504 mm

Not yet checked: the clock tree, hold at the fast corner, detailed routing and
timing on extracted parasitics.
