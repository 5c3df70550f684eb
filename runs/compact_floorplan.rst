Floorplan trials of the compact outline (release 3.0)
=====================================================

The compact part lays out the RTL of release 1.1 at 1.0 GHz in a core fixed
at 2,919 sites x 449 rows (157.626 x 121.230 um, die 159.786 x 123.390 um,
19,716 um2). Each arrangement of the SRAMs was judged by placement and a
trial global route, as *Operand network plan*, section "Compact outline
(release 3.0)", asks: kept only with no global-route window above 100% and
slow-corner setup within 5% of the period, with scan flops, clock gates, OCV
and uncertainty in.

Every trial below uses the same synthesized netlist (``make synth
OUTLINE=compact``: 29,983 cells, 7,583 registers, 4,754.6 um2 of cells, so a
starting utilization of 60.2% with the SRAMs' 6,751.1 um2), the same pins
(release 1.0's, in their order along each edge, spread over edges 0.885 times
as long) and the same grid as release 1.0. Each is rebuilt from the committed
scripts by ``make route-trial trial-pictures OUTLINE=compact
ARRANGEMENT=NAME`` (the kept one without ``ARRANGEMENT``) into
``build/compact/trial_NAME`` or ``build/compact/flow``, 8 threads or fewer.
The tightest window is the router's 2.3 um square that asks for the largest
share of what detailed routing can fill (``GRT-9011``); setup and hold are the
placement stage's own estimate at the slow corner (setup) and for hold, after
setup repair.

The three arrangements
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Name
     - Arrangement
   * - ``stacks``
     - The cluster tables stand in two stacks at each side, each stack a pair
       above a pair (tables 0 and 4, 1 and 5 west; 2 and 6, 3 and 7 east),
       with a 25 um gap between the north and south pairs. The crossbar takes
       the full height of a 39.3 um column between the stacks. The ring
       table's banks stand at the east edge, one north and one south of the
       ring pins, with the station between them. The plan's first
       arrangement.
   * - ``bands``
     - Release 1.0's two bands: tables 0 to 3 north and 4 to 7 south in
       36.7 um columns, the crossbar band across the middle (25 um), and the
       ring table split, one bank at the east end of each band, the station
       between them. The plan's second arrangement; the source bus may take
       M6 over the table bands.
   * - ``tall``
     - The stacks without their middle gap: the north and south pairs of each
       stack close together at mid-height, so that the register files and
       port registers share 16 um IO bands above and below, and the ring
       table's banks in the east corners. Tried because the congestion of
       the first two lay in the middle gap between the north and south
       tables.

All three place the port registers (R1 and O) in the IO bands by an
inclusive region (``flow/place_compact.tcl``), keep the mouths of the table
channels that face the crossbar free in global placement (soft blockages,
4 um deep), and place at a density of 0.55 (raised by the placer to 0.57)
with the routability target at 0.9 (``flow/outline_compact.tcl``). How these
came in is told under "Iterations" below.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 22 12 12 14

   * - Trial
     - Track use
     - Edges over capacity
     - Tightest window
     - Die above 100%
     - Setup (ps)
     - Hold (ps)
   * - ``stacks``
     - 34.63%
     - 18 edges, 19 tracks
     - 106% at (93.5, 77.5)
     - 0.4%
     - +141.6
     - +11.2
   * - ``bands``
     - 36.30%
     - 864 edges, 877 tracks
     - 110% at (58.1, 44.5)
     - 1.1%
     - +141.9
     - +11.2
   * - ``tall``
     - 36.44%
     - 241 edges, 266 tracks
     - 112% at (99.2, 79.8)
     - 3.9%
     - +136.2
     - +11.4

Usage by layer at the trial global route (demand over derated resource):

.. list-table::
   :header-rows: 1

   * - Layer
     - ``stacks``
     - ``bands``
     - ``tall``
   * - M2
     - 35.41% (6)
     - 37.91% (390)
     - 31.94% (109)
   * - M3
     - 40.61% (3)
     - 42.68% (12)
     - 42.33% (6)
   * - M4
     - 41.41% (3)
     - 41.65% (239)
     - 39.22% (40)
   * - M5
     - 26.54% (0)
     - 27.78% (0)
     - 29.80% (2)
   * - M6
     - 39.28% (7)
     - 42.19% (236)
     - 44.18% (108)
   * - M7
     - 26.79% (0)
     - 28.09% (0)
     - 30.09% (1)

In brackets, the tracks by which that layer's gcell edges run over their
adjusted capacity. Release 1.0's trial route used 24.3% with 153 tracks over
and a tightest window of 108% (``runs/routing.rst``).

Pictures: ``compact_trial_stacks_place.png``, ``compact_trial_bands_place.png``
and ``compact_trial_tall_place.png`` show the placements;
``compact_trial_stacks_congestion.png``, ``compact_trial_bands_congestion.png``
and ``compact_trial_tall_congestion.png`` show the SRAMs (blue) and every gcell
edge over capacity, yellow for one track and red for four or more
(``make congestion-picture``, ``scripts/congestion_picture.py``).

Why each was kept or dropped
----------------------------

``bands`` was dropped. Its crossbar band is 25 um high, as the plan's review
foresaw (finding C1), and the horizontal edges over capacity from x = 40 to 120 um on M2, M4 and M6 (861 of the 877
tracks over). The tables' M6 over
the bands did not draw the source bus off the band: the muxes that tap it
stand in the band, and their pins hold the wires there.

``tall`` was dropped. Closing the middle gap moved the horizontal traffic
into the IO bands and over the SRAMs on M6 (44.2%), and the register files
and port registers packed the IO bands; 3.9% of the die asked for more than
100%.

``stacks`` was kept. It has the fewest edges over capacity (19 tracks, one
or two at each), the lowest track use, and setup +141.6 ps at the slow
corner, far inside 5% of the period. It misses the plan's gate of no window
above 100%: its tightest window asks for 106%, and 0.4% of the die asks for
more than 100%. The windows over 100% stand at the edges of the two SRAMs
next to the crossbar column on the east side (table 2's and 6's bank 0, x =
92 to 100 um), where the crossbar's horizontal wires to the east must leave
M2 and M4, which the SRAMs block, for M6 over them, and at the mouths of the
east tables' channels. Three arrangements were tried and none met the gate;
``stacks`` went on to the clock tree and detailed routing as the best of them,
and its own later figures are those of the next section. The router's
``check_routability`` on the kept placement answered that the design will
route, with one gcell edge short of tracks.

The kept layout
---------------

``make final gds OUTLINE=compact THREADS=8``: the global route after the
clock tree asked for 105% at its tightest window, (93.5, 77.5) um, with 0.4%
of the die above 100% and 24 edges over capacity by 26 tracks; after repair
on the global routes, 13 edges by 15 tracks. Detailed routing ended with 0
violations and 0 antenna violations. The timing ECO stage read setup
+34.3 ps and hold +7.7 ps on the extracted wires and changed nothing; the
sign-off of that layout is in ``closure_compact.rst``.

Cell area by region at placement (``make region-table OUTLINE=compact``,
``scripts/region_table.py``, cells counted by their centre; "other logic" is
port and repair buffers and top-level gates):

.. code-block:: text

   Region                                  Area   SRAMs    Free   Cells  Share  Units (um2)
   north IO band                           1083       0    1083     294  27.1%  O registers 144, R1 registers 100, other logic 29, register files 15
   south IO band                            851       0     851     308  36.2%  O registers 144, R1 registers 99, other logic 35, register files 21
   crossbar column                         4275       0    4275    2532  59.2%  crossbar 1424, register files 845, other logic 174, cluster tables 31
   west middle gap                         1316       0    1316     695  52.8%  register files 224, crossbar 189, control port 132, cluster tables 69
   east middle gap and ring station        1639       0    1639     869  53.0%  crossbar 419, register files 222, ring station 75, other logic 57
   west stacks' channels                   4429    3000    1428     547  38.3%  register files 316, cluster tables 92, other logic 51, taps 36
   east stacks' and ring table's channels  5516    3751    1765     666  37.7%  register files 388, cluster tables 65, other logic 62, crossbar 62
   region_table: ring station: 136 S and E registers at most 7.5 um from the east core edge and 2.9 um beyond the ring pins (56.9 to 72.1 um); reach 10 um: PASS
   region_table: PASS, every region at or under 70%, the ring station beside its pins

The table and its ring station check are defined for ``stacks`` alone.
``make region-table-bad OUTLINE=compact`` moves one S register to x = 20 um
and the check fails on it.

Iterations
----------

The settings shared by the three trials came from reading the ``stacks``
trials in turn; each step is one justified change, and its figures are those
of the trial route. Only the last of each arrangement is rebuilt by the
committed scripts; the earlier ones are recorded here from their logs, all
with the 48 spare-cell groups of 1.0 on an 8 x 6 grid, which the part
changed to 8 x 5 afterwards (*Operand network plan*, Compact outline: grid,
clock and spare cells); that change moved the kept trial from 107% and 0.3%
to the 106% and 0.4% above.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 20 14

   * - Change
     - Track use
     - Edges over
     - Tightest window
     - Die above 100%
   * - ``stacks``, first: density 0.70, no regions, 4 um between stacks
     - 31.98%
     - 58 tracks
     - 107% at (90.1, 78.7)
     - 1.2%
   * - R1 and O held in the IO bands. Four clusters' R1 had drifted into the
       crossbar column, 60 um from their pins
     - 33.60%
     - 866
     - 109% at (95.8, 78.7)
     - 2.4%
   * - Density 0.55 and routability target 0.9. The edges over were on M2
       and M4 among the crossbar's many-pinned muxes, packed at 0.70 while
       the cells fill 48% of the room beside the SRAMs
     - 34.64%
     - 27
     - 107% at (95.8, 84.4)
     - 0.5%
   * - Channel mouths free in global placement. The edges over stood at the
       ends of the table channels facing the crossbar (a partial blockage at
       40% first stopped legalization on the taps under it, DPL-0033)
     - 34.96%
     - 41
     - 106% at (134.5, 8.0)
     - 0.7%
   * - 2 um between stacks and 4 um beside the ring table, in place of 4 and
       5 um: the crossbar column from 34.3 to 39.3 um (kept)
     - 34.66%
     - 19
     - 107% at (98.0, 77.5)
     - 0.3%
   * - 2 um strips kept free beside the column's SRAMs (taken out again)
     - not recorded
     - not recorded
     - 108% at (98.0, 77.5)
     - 0.6%

``bands`` went 34.35% / 861 tracks / 110% / 3.3% with density 0.70 and no
regions, 36.73% / 755 / 108% / 3.1% with the regions, 36.04% / 795 / 113% /
0.9% with density and target, and 36.31% / 879 / 111% / 1.3% with the
mouths; ``tall`` was first placed with all of them (36.62% / 216 / 111% /
3.5%).

Grid pitch
----------

The plan sets the strap pitch at the densest region from the 3% budget. One
layout of ``stacks`` (48 spare groups) was built with the M5 straps at
10.8 um in place of 5.4 um, to see whether the via stacks from M2 to M5,
beside which several of the hot windows stood, were worth their tracks: the
global route after the clock tree gave the same 105% and 0.4% as with
5.4 um, the trial route 106% and 0.4%, and the flow's own drop rose from
1.80% to 2.41% on ``VDD`` (2.29% on ``VSS``). 1.0's pitches were kept: they
free no congested window when widened and keep more of the budget. That
build ran from a scratch copy of the scripts and is not rebuilt by the
committed ones.
