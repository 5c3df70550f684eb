Closure of the 1.2 GHz grade
============================

The grade (release 2.0) lays out the RTL of release 1.1 anew at a clock of
833 ps in the outline of release 1.0. It is built by
``make final gds GRADE=1200`` in 5 to 14 minutes from synthesis to GDS,
depending on the load of the machine, and judged by
``signoff run signoff/opn_1200.toml``. Two layouts were signed off. The
first placed its own pins and met timing at every corner and mode, but
1,389 of its 1,586 pins stood elsewhere than in release 1.0, so its abstract
could not replace 1.0's. The second, the released one, copies every pin of
1.0 and meets timing too. No path needed a fix. The changes that the closure
did need were to the flow: synthesis had to see the held test mode
registers, the floorplan had to take 1.0's pins, and the flow's timing of
the routed layout had to agree with sign-off's.

Synthesis
---------

The first synthesis at 833 ps read only ``flow/opn.sdc``. In the RTL of
release 1.1 the control reset pin reaches ``ctl_ack``, ``ctl_err`` and
``ctl_irq`` through the term that quiets them after the scan exit. That path
has the pin's bound of one core period against the outputs' 4 ns budget, so
synthesis found the control clock out of reach by 3.2 ns and stopped
optimizing for it. In functional operation the six held registers are 0 and
the term is constant, which sign-off's case analysis on the netlist
(``eco/scan_exit/opn_eco.sdc``) expresses. Synthesis sees the registers
before mapping under other names and does not carry case values through
logic, so ``flow/held_rtl.sdc`` gives it the same case analysis by the RTL's
names and cuts the pin's path to the three outputs for synthesis alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis at 833 ps
     - Without ``held_rtl.sdc``
     - With it
   * - Latest path by the estimate
     - ``ctl_rst_n`` to ``ctl_err``, 3.2 ns over
     - ``u_ring.ring_out_data[23]`` to its port, met by 7 ps
   * - Cells, registers
     - 29,663, 7,583
     - 29,904, 7,583
   * - Cell area (with SRAMs)
     - 11,498.1 um2
     - 11,502.0 um2

The netlist came out within 7 um2 of release 1.0's (11,495.1 um2), so the
starting utilization over the fixed 1.0 core is 47.0% (4,750.9 um2 of cells
and 6,751.1 um2 of SRAMs over 24,456.7 um2), inside the floorplan check's
window of 47% +-1%.

Margin by path class
--------------------

``make class-report GRADE=1200`` times the worst setup path of each class at
the slow corner in the functional mode. Placement is timed with ideal
clocks, the tree stage on placement estimates, global route on its routes,
and the final stage on the extracted wires in OpenROAD from the DEF, which
is how sign-off times it (its ``every path`` figure equals sign-off's worst
setup slack). The last column is the first layout, with its own pins.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 16 16

   * - Class (setup, SS, ps)
     - Placement
     - Tree
     - Global route
     - Final and sign-off
     - First layout, final
   * - Ring tag compare into ``u_ring.ext_valid_q``
     - +51.8
     - +3.9
     - +18.6
     - +19.1
     - +27.3
   * - ``ring_in_*`` into E and S
     - +44.3
     - +3.9
     - +18.6
     - +19.1
     - +22.6
   * - ``ring_out_*`` ports
     - +93.3
     - +65.4
     - +84.3
     - +123.0
     - +121.6
   * - ``res_*`` and ``seq_start`` into R1
     - +339.0
     - +265.2
     - +238.8
     - +240.4
     - +256.1
   * - ``opd_*`` ports
     - +217.4
     - +189.2
     - +196.8
     - +223.5
     - +220.6
   * - Command registers behind the bank select and parity tree
     - +91.8
     - +78.4
     - +105.7
     - +114.4
     - +114.0
   * - SRAM read (into the command and parity registers)
     - +91.8
     - +78.4
     - +104.1
     - +108.7
     - +114.0
   * - SRAM inputs
     - +197.6
     - +170.5
     - +209.3
     - +234.3
     - +238.4
   * - Crossbar R1 to X
     - +281.9
     - +261.1
     - +216.3
     - +251.1
     - +242.6
   * - Crossbar selects to X
     - +490.6
     - +473.4
     - +425.1
     - +470.0
     - +442.3
   * - X to O
     - +261.6
     - +275.6
     - +263.3
     - +295.7
     - +317.4
   * - ``ctl_clk`` to ``clk`` crossing (833 ps bound)
     - +516.1
     - +515.1
     - +522.1
     - +529.4
     - +594.5
   * - ``clk`` to ``ctl_clk`` crossing (833 ps bound)
     - +689.1
     - +684.0
     - +682.8
     - +683.0
     - +682.0
   * - Reset pins (833 ps bound)
     - +729.0
     - +509.8
     - +492.4
     - +518.1
     - +526.5

The ring ports take the margin, as the plan expected. Each ring input port
carries four to seven hold buffers, because its minimum input delay of 0 ps
counts from the mean clock arrival and the platform bars the delay cells, and
those buffers stand in the 266.5 ps window that is left inside the block.
The worst path at sign-off is ``ring_in_tag[3]`` through the tag compare
into ``u_ring.ext_valid_q`` at +19.1 ps, against the +14 ps that scaling its
1.0 delay had predicted. The tree stage reads the ring at +3.9 ps on
placement estimates, before global route repairs it to +18.6 ps. With 1.0's
pins the ring lost 3.5 to 8 ps against the first layout, and the crossing
from ``ctl_clk`` lost 65 ps of its wide margin with the placement that
followed.

The SRAM read (+108.7 ps), the crossbar and the crossings keep far more than
the ring. The port registers sit within 16.2 ps of the mean clock arrival at
the slow corner (sign-off ``clocks``, ``u_result_in.g_port[9].data[12]``),
against the grade's bar of 41.65 ps.

Hold correlation with sign-off
------------------------------

In release 1.0 the flow read +10.1 ps of hold at the fast corner where
sign-off read +0.9 ps on the same input port path. The grade's first layout
showed both causes again, on the result ports into their R1 registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Fast corner, first layout
     - Flow before
     - Flow after
     - Sign-off
   * - Capacitance of ``res_c3_0_data[27]`` (aF)
     - 306.5
     - 287.4
     - 287.4
   * - Reference register's early arrival (ps)
     - 115.7
     - 120.2
     - 120.2
   * - Hold of ``res_c1_1_data[29]`` (ps)
     - +8.7
     - +13.1
     - +13.1
   * - Worst hold (ps)
     - +7.8 (``res_c1_1_data[22]`` into R1)
     - +9.07 (``g_rf[6]`` entry 6 to entry 3, bit 13)
     - +9.07 (the same path)

The router's own extraction gave the small nets about 6% more capacitance
than the OpenROAD extraction that sign-off runs from the DEF, and the flow
read its constraints before the extracted wires, so the procedure that sets
the port budgets chose its reference register from clock arrivals without
them. The grade now extracts each routed stage apart from its DEF, with the
cuts' resistance that sign-off gives them (``flow/extract.tcl``, whose SPEF
equals sign-off's but for its header), reads that SPEF at both corners ahead
of the constraints in the timing ECO stage, and times its final layout one
mode and corner a session in OpenROAD from the DEF (``make timing-report``).
The flow's worst hold at the fast corner is then the sign-off figure on the
same path. Release 1.0 keeps its own extraction, so that it rebuilds byte
for byte.

On the released layout the flow's report and sign-off agree again to the
0.01 ps: +19.09 ps of setup at SS and +7.76 ps of hold at FF, on
``scan_in[15]`` into the scan input of ``u_ctl.request_wdata[4]``. The hold
of the grade at FF is +7.8 ps, against +0.9 ps in release 1.0 and +0.7 ps in
release 1.1.

Vt, cells and power
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Grade, released layout
   * - Synthesized cells (sign-off ``size``)
     - 29,771
     - 29,886
   * - Placed cells, spare cells and buffers included
     - 38,571
     - 38,898
   * - SLVT cells (``make check-vt``)
     - 0.17%
     - 0.89% (348 cells)
   * - Utilization, start and final
     - 47.0%, 53.7%
     - 47.0%, 53.9%
   * - Hold buffers added at the clock tree stage
     - 2,754
     - 3,144
   * - Power on the workload, TT (sign-off ``power``)
     - 92.5 mW
     - 110.9 mW, of which SRAMs 75.0 mW
   * - Leakage, TT
     -
     - 2.38 mW, of which SRAMs 2.32 mW and SLVT cells 5.4 uW
   * - Static IR drop, VDD and VSS (sign-off ``ir``)
     - 1.01%, 0.98%
     - 1.30%, 1.32%
   * - Own grid estimate, VDD and VSS (``make grid-report``)
     - 1.38%, 1.40% at 4.8 mW a bank
     - 1.62%, 1.65% at 5.64 mW a bank

Repair took SLVT cells only where a path needed them: 105 in the ring
station, 65 in the command tables, 43 in the control port, 42 repair
buffers, 37 port buffers, 20 in the result registers and 36 more. They cost
5.4 uW of the 57 uW that the logic leaks at TT. The SRAM figures are
estimates, since the SRAM view is typical only and abstract. Power rises by
the clock and by the 2.4 mW that the limits add to each SRAM. The grid and
its track share are those of release 1.0 (M1 17.2%, M2 9.3%, M3 0.6%, M4
1.3%, M5 8.8%, M6 7.3%, M7 12.2%).

Clock tree
----------

The tree was built with the 1.0 settings (skew bound 30 ps, LVT buffers, the
SRAM clock gates as sinks of the register tree) and its trunks took the rule
``CLOCK_TRUNK``. The released grade's tree has 26 trunk nets, against 37 in
1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``clk``, extracted
     - Release 1.0
     - Grade, first layout
     - Grade, released
   * - Mean latency at SS (sign-off)
     - 225 ps (flow)
     - 211.4 ps
     - 206.2 ps
   * - Skew at the registers, SS (sign-off)
     - 32.1 ps
     - 23.6 ps
     - 34.2 ps
   * - Port register skew, SS (sign-off; bar 41.65 ps)
     - 15.3 ps
     - 12.8 ps
     - 16.2 ps
   * - Slew at the registers, TT (sign-off; bar 60 ps)
     - 27.7 ps
     - 29.1 ps
     - 24.8 ps
   * - Registers and SRAM clock pins at SS (``make clock-report``)
     - 213 to 245 ps
     - 200.9 to 224.4 ps, SRAMs 194.2 to 199.3 ps
     - 191.5 to 225.7 ps, SRAMs 214.3 to 223.2 ps

Routing
-------

Global route after its repair left 271 gcell edges of the released layout
over their adjusted capacity by 285 tracks, all with free tracks (157 edges
in the first layout, 179 in release 1.0). Detailed routing left 0 markers,
and the timing ECO stage found timing met on the extracted wires and passed
the routed layout on unchanged. Sign-off found 0 opens, shorts and rule
violations, and DRC and LVS clean.

The held registers timed as data
--------------------------------

``make held-report GRADE=1200`` times the six registers of
``flow/unscanned.txt`` without their case analysis, as ``make eco-report``
does for release 1.1. The worst setup through them is +208.6 ps at SS (from
``u_core_reset.held`` into an operand register) and the worst hold +27.4 ps
at FF (``u_ctl.u_ctl_reset.held`` into ``after``).

What was not done
-----------------

No path needed a fix, so no second or third attempt was made, and the
pipeline and RTL are those of release 1.1. The bench run ``test_mode`` does
not run at the grade's clock (see ``release_2_0.rst``).
