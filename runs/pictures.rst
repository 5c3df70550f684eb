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
