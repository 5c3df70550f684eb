Closure of the compact outline (release 3.0)
=============================================

Release 3.0 lays out the RTL of release 1.1 anew at 1.0 GHz in the compact
outline: a core fixed at 2,919 sites x 449 rows (157.626 x 121.230 um) in a
die of 159.786 x 123.390 um, 19,716 um2 against 1.0's 25,142.8 um2. It is
built by ``make final gds OUTLINE=compact THREADS=8`` (about four minutes
from synthesis to GDS on an idle machine) and judged by ``signoff run
signoff/opn_compact.toml``. The arrangement of its SRAMs (``stacks``) was
chosen by trial placements and global routes (``compact_floorplan.rst``).
No path needed a fix: the layout met timing at every corner and mode as
routed, and the timing ECO stage passed it on unchanged.

The figures below are those of the sign-off of the layout whose
``final.def`` and ``final.v`` have the MD5 ``3d7611a7`` and ``36400e70``;
section "Sign-off runs" at the end names the runs.

Synthesis
---------

The part is synthesized with the grade's flow at 1.0 ns
(``flow/outline_compact.tcl``): ``flow/held_rtl.sdc`` gives synthesis the
case analysis of the six registers that hold test mode and cuts the control
reset's path to ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` for synthesis alone
(finding C5). Synthesis met the clock by its estimate with 2 ps to spare,
latest path from a table's ``read_bank`` into its command register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis
     - Release 1.0
     - Release 3.0
   * - Cells, registers
     - 29,789, 7,577
     - 29,983, 7,583 (the six more hold test mode)
   * - Cell area, with SRAMs
     - 11,495.1 um2
     - 11,505.6 um2
   * - Starting utilization
     - 47.0% of 24,456.7 um2
     - 60.2% of 19,109.0 um2 (4,754.6 um2 of cells)

Margin by path class
--------------------

``make class-report OUTLINE=compact``, setup at the slow corner in the
functional mode; placement with ideal clocks, the tree stage on placement
estimates, global route on its routes, the final stage on the extracted
wires in OpenROAD from the DEF, as sign-off times it.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 14

   * - Class (setup, SS, ps)
     - Placement
     - Tree
     - Global route
     - Final and sign-off
   * - Ring tag compare into ``u_ring.ext_valid_q``
     - +141.6
     - +28.7
     - +37.4
     - +33.9
   * - ``ring_in_*`` into E and S
     - +141.6
     - +19.5
     - +37.4
     - +33.9
   * - ``ring_out_*`` ports
     - +190.7
     - +152.3
     - +149.5
     - +181.4
   * - ``res_*`` and ``seq_start`` into R1
     - +459.9
     - +385.1
     - +345.3
     - +343.4
   * - ``opd_*`` ports
     - +264.3
     - +237.1
     - +248.7
     - +288.6
   * - Command registers (SRAM read, bank select, parity)
     - +163.2
     - +141.8
     - +130.6
     - +158.6
   * - SRAM inputs
     - +375.4
     - +365.3
     - +346.2
     - +378.2
   * - Crossbar R1 to X
     - +407.0
     - +387.1
     - +354.7
     - +363.8
   * - Crossbar selects to X
     - +642.7
     - +620.7
     - +594.1
     - +610.3
   * - X to O
     - +387.2
     - +362.1
     - +374.9
     - +429.4
   * - ``ctl_clk`` to ``clk`` crossing (1 ns bound)
     - +739.5
     - +739.7
     - +737.1
     - +739.2
   * - ``clk`` to ``ctl_clk`` crossing (1 ns bound)
     - +853.8
     - +850.1
     - +846.7
     - +849.3
   * - Reset pins (1 ns bound)
     - +921.1
     - +721.5
     - +710.1
     - +729.2

The ring takes the margin, as in the grade. The worst path at sign-off is
``ring_in_tag[4]`` through three hold buffers on the port, the tag compare
and two more hold buffers on the compare's shared node into
``u_ring.ext_valid_q``, +33.9 ps; release 1.0's worst path, on the same
ring inputs, kept +97.4 ps. Hold repair put 4,097 buffers in (2,754 in 1.0,
3,144 in the grade), and on this path two of them stand on a node that the
setup path shares with a hold-critical one. An earlier layout of the same
arrangement, with 1.0's 48 spare groups, met the same path by +96.7 ps; the
path moves by the placement of the hold buffers, not by the floorplan. It is
listed as a weak item. The crossbar, which the floorplan was shaped for,
keeps +363.8 ps from R1 to X.

Hold correlation with sign-off
------------------------------

The flow's timing ECO stage, which reads the routed stage's SPEF extracted
apart as sign-off extracts it, read +34.3 ps of setup and +7.7 ps of hold;
``make timing-report OUTLINE=compact`` reads +33.87 ps and +7.70 ps, and
sign-off +33.87 ps and +7.697 ps, on the same paths (finding C5: within a
few ps, here within 0.01 ps).

Figures beside release 1.0
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 24 24 16

   * - Figure
     - Release 1.0
     - Release 3.0
     - Run
   * - Setup, func, SS / TT / FF
     - +97.4 / +161.4 / +194.8 ps
     - +33.9 / +117.6 / +163.2 ps
     - sign-off ``slack``
   * - Hold, func, FF / TT / SS
     - +0.9 / +7.7 / +15.7 ps
     - +7.7 / +14.1 / +21.7 ps
     - sign-off ``slack``
   * - Scan shift, setup SS and hold FF
     - +744.7 ps, +0.9 ps
     - +739.2 ps, +7.7 ps
     - sign-off ``slack``
   * - Port skew, SS (bar 50 ps)
     - 15.3 ps
     - 18.1 ps (``u_result_in.g_port[0].data[20]``)
     - sign-off ``clocks``
   * - Clock skew, mean latency, SS
     - 32.1 ps, 225 ps (flow)
     - 30.1 ps, 197.0 ps
     - sign-off ``clocks``
   * - Clock slew at the registers, TT (bar 60 ps)
     - 27.7 ps
     - 25.1 ps
     - sign-off ``clocks``
   * - Registers and SRAM clock pins, SS
     - 213 to 245 ps
     - 184.9 to 215.1 ps, SRAMs 179.9 to 194.1 ps
     - ``make clock-report OUTLINE=compact``
   * - Clock trunks with ``CLOCK_TRUNK``
     - 37 nets
     - 20 nets, 445 ruled segments, 0 findings
     - ``make check-clock-rule OUTLINE=compact``
   * - Static IR drop, VDD / VSS (SRAMs at 2.0 mW)
     - 1.01% / 0.98%
     - 1.79% / 1.59% (12.5 and 11.1 mV)
     - sign-off ``ir``
   * - Own grid estimate, VDD / VSS
     - 1.38% / 1.40%
     - 1.86% / 1.95% at 4.8 mW a bank
     - ``make grid-report OUTLINE=compact``
   * - Grid track share, M1 to M7
     - 17.2, 9.3, 0.6, 1.3, 8.8, 7.3, 12.2%
     - 14.6, 7.8, 0.5, 1.3, 9.6, 7.1, 12.2%
     - ``make grid-report OUTLINE=compact``
   * - Power on the workload, TT
     - 92.5 mW
     - 93.1 mW, SRAMs 62.9 mW, leakage 2.37 mW
     - sign-off ``power``
   * - SLVT share
     - 0.17%
     - 0.22% (86 of 39,997 cells)
     - ``make check-vt OUTLINE=compact``
   * - Cells synthesized (sign-off ``size``), placed
     - 29,771, 38,571
     - 29,965 (29,948 logic), 39,997
     - sign-off ``size``, ``placement``
   * - Die; utilization at start and final
     - 25,142.8 um2; 47.0%, 53.7%
     - 19,716 um2; 60.2%, 68.9%
     - sign-off ``goals``, ``placement``; ``make check-floorplan``
   * - Wire length, vias
     - 417 mm (router), 522,478
     - 444.0 mm, 540,446
     - sign-off ``routing``
   * - Hold buffers at the clock tree stage
     - 2,754
     - 4,097
     - ``build/compact/flow/4_cts.log``
   * - Spare cells
     - 48 groups, 624 cells
     - 40 groups, 520 cells, 63.0 um2
     - ``make check-floorplan OUTLINE=compact``
   * - DRC, LVS
     - clean
     - clean: 0 violations on 42 of 208 windows, 0 opens and shorts
     - sign-off ``drc``, ``lvs``
   * - Timing exceptions
     - 14 over 538 endpoints
     - 15 over 548 endpoints
     - sign-off ``exceptions``
   * - Bench, gate level, coverage, mutants
     - 12/12, 24/24, 100%, 30/30 and 20/20
     - 12/12, 24/24, 100%, 29/30 and 20/20 (survivor 20, which ``make check-held-proof-bad`` fails on)
     - sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``

The SRAM figures (SRAM paths, SRAM power, the drop) are estimates: the SRAM
view is typical only and abstract. The worst drop stands at a clock buffer at
(43.4, 5.7) um on ``VDD``, in the south IO band under the west stacks; the
plan expected 1.8% to 1.9% at the crossbar's edge (finding C4). The final
utilization of 68.9% (cells, taps and SRAMs over the core) compares with the
plan's 69%.

Own checks on the layout
------------------------

Run on the layout above, each on its own make target with ``OUTLINE=compact``,
each passing: ``check-floorplan`` (outline 2,919 x 449, 60.21% starting,
pin sides and the pin order of every edge equal to 1.0's, macros in N or FN
with their keep-out, 40 spare groups, 16 chains of 498 to 499 cells and 97,
the six unscanned registers), ``check-floorplan-bad``,
``check-pin-order-bad``, ``check-spares-bad``, ``check-unscanned-bad``,
``region-table`` and ``region-table-bad``, ``check-vt`` and ``check-vt-bad``,
``check-gds`` and ``check-gds-bad``, ``clock-report``, ``check-clock-rule``
and ``check-clock-rule-bad``, ``grid-report``, ``scan-sim`` (16 chains
shifted, 18 table words kept), ``scan-exit-sweep`` (20 of 20 seeds: 0 SRAM
enables, 0 words changed, 0 false acknowledges), ``xprop-sim`` and
``xprop-sim-bad``, ``ci-equiv`` on the routed netlist against the RTL of
1.1 (equivalent), ``held-report`` (the six registers timed as data: setup at
least +244.8 ps at SS, hold at least +24.5 ps at FF), ``class-report``,
``timing-report``, ``check-views`` and ``check-views-bad``.

Sign-off runs
-------------

All on a clean clone in ``/work/rec3`` with an empty build folder (a link to
``/var/cache``) and an empty HOME, 8 cores:

- ``make final gds OUTLINE=compact THREADS=8`` on commit a70340f, which also
  built release 1.0's floorplan for the pins (22:29 to 22:33 on
  2026-12-21): ``final.def`` and ``final.v`` MD5
  ``3d7611a7ce6bbc30d4f2913d8f46ef1a`` and
  ``36400e7080e7d301b50ccf205a64cb5f``, the same as the working build whose
  figures the sections above give.
- ``signoff run -j 8 signoff/opn_compact.toml --record`` on that build
  (22:33 to 23:02): **SIGNOFF PASS opn_compact: 28 passed** (record N/A as it
  wrote the row), committed as 3bfa1ce.
- ``signoff run -j 8 signoff/opn_compact.toml --release`` on commit
  3bfa1ce, the same layout (23:03 to 23:39): **SIGNOFF PASS opn_compact: 29
  passed** with the release bars, nothing pending, its ``record`` check
  passing on all 19 figures against the committed row.
- ``signoff run -j 8 signoff/opn_compact.toml --record`` again on that clone
  of 3bfa1ce (00:02 to 00:35 on 2026-12-22): **SIGNOFF PASS opn_compact: 28
  passed**, and ``runs/signoff.csv`` came out unchanged (``git diff`` empty),
  so the committed row is that of a passing ``--record`` run on the commit
  that the release-bar run signed off.

An earlier run with the release bars on the same layout, before the row
existed, passed every check but ``record``, which failed with "runs/signoff.csv
has no row for opn_compact" (``runs/README.rst``).

Excerpt of the record run:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 377 s
   PASS  clocks       16 of 16 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1586 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
   PASS  power        4 of 4 items passed, 1695 s
   PASS  gatesim      24 of 24 items passed, 1719 s
   PASS  mutants      2 of 2 items passed, 1726 s
           note: survivor 20 (all): .../opn_reset_sync.sv:31: 'after & stage2_n & rst_n_in' stuck at 1, in the logic of u_ctl.u_port_reset.held
   PASS  ir           2 of 2 items passed, 1785 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=19716 ... power_mw=93.06 period_ns=1 setup_slack_ns=0.03387 hold_slack_ns=0.007697 ... throughput_gbps=832
   SIGNOFF PASS opn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What was not done
-----------------

``make release`` of all four releases from a clean clone was not run
while the part was closed; it ran afterwards on commit afbdba3
(``release_3_0.rst``: 105 of 105 steps, four SIGNOFF PASS verdicts with the
release bars, the four layouts byte for byte, 3 h 0 min). Before that, the
shared scripts that the part changed were shown not to change the other
releases by rebuilding them in the working build: release 1.0's, the
grade's and release 1.1's ``final.def`` and ``final.v`` came out with the
MD5 of ``release_2_0.rst`` (2e2bd240/bf0689f1, f04ccad9/1b141d51,
73154094/dff24542). No path needed a fix, so no timing ECO was made; the
ring margin was left as routed.
