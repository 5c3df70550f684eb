Pictures
========

The pictures are drawn by ``make pictures`` from ``build/flow/final.def``.
``layout.png`` shows the released layout, with its clock rule and spare cells
(``release.rst``); the groups of spare cells show as short rows of cells in
the empty south-east corner. The two path pictures are of the routed block
that the first full sign-off judged (``signoff_first.rst``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``layout.png``
     - The routed block: SRAM pairs in the north and south bands, the
       crossbar band across the middle, the ring pins on the east edge
   * - ``worst_setup_func_slow.png``
     - The worst setup path in func mode at the slow corner, from
       ``ring_in_data[11]`` to ``u_ring.g_extract[0].data[11]``
   * - ``worst_hold_func_fast.png``
     - The worst hold path in func mode at the fast corner
   * - ``grade_layout.png``
     - The routed layout of the 1.2 GHz grade (release 2.0), drawn by
       ``make pictures GRADE=1200`` from ``build/grade_1200/flow/final.def``
   * - ``grade_worst_setup_func_slow.png``
     - The grade's worst setup path in func mode at the slow corner, from
       ``ring_in_tag[3]`` through the tag compare to ``u_ring.ext_valid_q``
   * - ``grade_worst_hold_func_fast.png``
     - The grade's worst hold path in func mode at the fast corner, from
       ``scan_in[15]`` to the scan input of ``u_ctl.request_wdata[4]``
   * - ``compact_layout.png``
     - The routed layout of the compact outline (release 3.0), drawn by
       ``make pictures OUTLINE=compact`` from ``build/compact/flow/final.def``:
       the table pairs in two stacks at each side, the ring table's banks at
       the east edge above and below the ring pins, the crossbar between
   * - ``compact_worst_setup_func_slow.png``
     - Its worst setup path in func mode at the slow corner, from
       ``ring_in_tag[4]`` through the tag compare to ``u_ring.ext_valid_q``;
       the clock path (green) runs from the west edge to the station
   * - ``compact_worst_hold_func_fast.png``
     - Its worst hold path in func mode at the fast corner, a scan input of
       register file 7 (``g_entry[7].data[23]``)
   * - ``compact_trial_*_place.png``, ``compact_trial_*_congestion.png``
     - The placements and congestion of the three floorplan trials
       (``compact_floorplan.rst``)
