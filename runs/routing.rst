Routing
=======

The repaired clock-tree stage was routed globally with ``make global-route``
(``flow/global_route.tcl``), repaired again on the global routes, and routed
in detail on M2 to M7 with ``make route`` (``flow/route.tcl``). ``make final``
(``flow/finish.tcl``) then filled the rows, wrote ``final.odb``, ``final.def``
and ``final.v``, and extracted the wires with the kit's rules.

Congestion
----------

The first global route uses 24.7% of the derated tracks and ends with no
overflow. 897 gcell edges ran over the adjusted capacity, by 914 tracks in
all, and every one of them still had free tracks. M2 and M4 take most of
them, along the crossbar band. The tightest window lies in the crossbar band
west of the centre. After the repair on global routes, the incremental route
left 120 edges over the adjusted capacity by 122 tracks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              290458         64463           22.19%             2 /  0 / 412
   M3              579390        163723           28.26%             0 /  1 / 31
   M4              473632        139528           29.46%             2 /  0 / 309
   M5              603535        121037           20.05%             0 /  1 /  4
   M6              485698        130877           26.95%             1 /  0 / 157
   M7              459809         95422           20.75%             0 /  1 /  1
   Total          2892522        715050           24.72%             5 /  3 / 914
   [INFO GRT-9011] Tightest area (69.5, 53.6) (71.8, 55.9) um: 110% of what detailed routing can fill; 1.6% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Route
     - Track usage
     - Overflow
     - Edges over adjusted capacity
     - Tightest window
   * - Trial, placement
     - 24.3%
     - 0
     - 149 (153 tracks)
     - 108% at (55.9, 58.1) um
   * - Global route
     - 24.7%
     - 0
     - 897 (914 tracks)
     - 110% at (69.5, 53.6) um
   * - After repair
     -
     - 0
     - 120 (122 tracks)
     -

Detailed route
--------------

The router started from 9,640 markers and left none after eight passes,
in 15 s on 8 threads. Signal wire is 417 mm with 522,478 vias,
and nothing is routed above M7. ASAP7 has no antenna rules, and
``check_antennas`` found nothing.

.. code-block:: text

   Total wire length on LAYER M2 = 48199 um.
   Total wire length on LAYER M3 = 93507 um.
   Total wire length on LAYER M4 = 75135 um.
   Total wire length on LAYER M5 = 82183 um.
   Total wire length on LAYER M6 = 75194 um.
   Total wire length on LAYER M7 = 43046 um.
   route: 0 router violations
   route: 0 antenna violations

Non-default rule on the clock
-----------------------------

The first sign-off run could not read ``final.def``. The tree builder had
given the clock's upper levels a non-default rule of double spacing, written
for M1 to M7 only, and sign-off reads the DEF with the kit's full technology,
whose M8 and M9 the rule then lacks:

.. code-block:: text

   [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M8.
   [ERROR ODB-0421] DEF parser returns an error!

Every check that reads the layout stopped on it. The tree is now built with
no non-default rule (``-apply_ndr none``). The clock nets then route at the
normal spacing, and the global route and timing came out slightly better.

.. list-table::
   :header-rows: 1

   * - Clock rule
     - Setup, global route
     - Setup, extracted
     - Hold, extracted
     - Router markers
     - Sign-off reads the DEF
   * - Double spacing above the leaves
     - 75.1 ps
     - 69.0 ps
     - 9.4 ps
     - 0
     - no
   * - None
     - 89.4 ps
     - 87.0 ps
     - 9.2 ps
     - 0
     - yes

Timing of the final layout
--------------------------

``make timing-report`` times ``final.odb`` on the extracted wires, one mode
and corner a session, with the constraints as sign-off reads them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
     - TNS
   * - func
     - slow
     - 78.1 ps
     - 24.1 ps
     - 0
   * - func
     - fast
     - 193.8 ps
     - 9.2 ps
     - 0
   * - shift
     - slow
     - 234.5 ps
     - 24.1 ps
     - 0
   * - shift
     - fast
     - 565.4 ps
     - 9.2 ps
     - 0

The worst setup path in func at the slow corner runs from ``ring_in_data[11]``
(650 ps input delay) into the extract register ``u_ring.g_extract[0]``. The
worst hold paths, at the fast corner, end on scan inputs (``SI``) between
register-file flops and behind ``scan_in[10]``, at the 10 ps margin of the
repair.
