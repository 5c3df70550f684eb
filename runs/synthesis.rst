First synthesis
===============

The RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT and
SLVT cells, the SRAM view last, in the functional mode of ``flow/opn.sdc``.
Every register of the source was kept in its own polarity, and instantiated
clock gates stayed. The table below was printed by ``flow/unit_cells.tcl``
from ``build/flow/1_synth.v``. Area is the cells' LEF outline.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
   * - Crossbar (``u_xbar``)
     - 1
     - 11,373
     - 2,730
     - 26
     - 1,915.7
   * - Register files (``g_rf[*]``)
     - 8
     - 13,424
     - 3,456
     - 64
     - 2,105.5
   * - Command tables (``g_table[*]``), SRAMs included
     - 9
     - 1,973
     - 472
     - 18
     - 7,049.2
   * - Result registers (``u_result_in``)
     - 1
     - 560
     - 528
     - 16
     - 165.8
   * - Control port (``u_ctl``)
     - 1
     - 889
     - 228
     - 3
     - 140.1
   * - Ring station (``u_ring``)
     - 1
     - 352
     - 160
     - 2
     - 63.5
   * - Core reset synchronizer (``u_core_reset``)
     - 1
     - 3
     - 2
     - 0
     - 0.6
   * - Top level (lane source staging)
     - 1
     - 1,215
     - 1
     - 0
     - 54.7
   * - Total
     -
     - 29,789
     - 7,577
     - 129
     - 11,495.1

The 18 SRAMs take 6,751 um2 of the total, so the standard cells cover
4,744 um2. SLVT cells are 554 of the 29,789 (1.9%). Synthesis estimated the
1,000 ps clock met, with the SRAM read through the bank mux and parity check
into the command register as the latest path.

The count is 29,789 cells, against the plan's 33,000 before buffers and the
estimate of about 51,000. The register files (1,678 cells each, 1,700
planned) match the plan. The crossbar (11,373 against 14,000) and the command
tables (219 each against 300) come out smaller. Registers (7,577) and clock
gates (129) are close to the plan. The planned size is to be corrected to this
count, and no logic was added.

Synthesis ran in 13 s of CPU on 8 threads. Nothing failed.
