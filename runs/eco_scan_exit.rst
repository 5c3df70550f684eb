Release 1.1: the scan exit change
=================================

The change ``eco/scan_exit`` lets test mode end in the same step as both
resets are asserted (*Operand network interface*, Test mode). It was built
with ``make eco ECO=scan_exit`` (four threads) on the release 1.0 database,
``build/flow/final.odb``, which was used as it was, and recorded by
``make eco-report ECO=scan_exit`` and the sign-off runs named below.

The failing case on release 1.0
-------------------------------

``make scan-exit-sweep-bad`` on the routed 1.0 netlist: after a full shift,
``scan_en``, ``test_mode``, ``rst_n`` and ``ctl_rst_n`` are lowered in one
step at 36 phase pairs (a ``ctl_clk`` edge and 1 ps either side of it, 2.5,
5.0 and 7.5 ns after it; likewise a ``clk`` edge, 0.25, 0.5 and 0.75 ns),
each after a new random shift, in each of seeds 1 to 20. Every seed failed:

.. code-block:: text

   seed 1: scan_tb: exit phases: 120 SRAM enables (2 writes), 1 words changed, 21 false acks
   seed 2: scan_tb: exit phases: 120 SRAM enables (0 writes), 0 words changed, 19 false acks
   seed 4: scan_tb: exit phases: 145 SRAM enables (3 writes), 0 words changed, 18 false acks
   seed 19: scan_tb: exit phases: 201 SRAM enables (0 writes), 0 words changed, 18 false acks
   seed 20: scan_tb: exit phases: 125 SRAM enables (4 writes), 0 words changed, 19 false acks
   scan-exit-sweep-bad: 20 of 20 seeds fail, 0 pass

Over the 20 seeds: 106 to 201 SRAM clock edges with chip enable per seed,
writes in 17 seeds, one loaded word overwritten, 17 to 22 acknowledges
without a request per seed. The 1.0 order (resets asserted under test mode
first) still passes on the 1.0 netlist (``make scan-sim``).

The change
----------

``rtl.patch`` adds two registers without reset or enable to each of the
three reset synchronizers (``held``, ``after``), feeds the core
synchronizer's held test mode to the SRAM hold term, and holds ``ctl_ack``,
``ctl_err`` and ``ctl_irq`` at 0 while the control reset acts in the window
after test mode (*Operand network plan*, Release 1.1). ``tb.patch`` changes
the model to match and adds six one-step exits at phases of both clocks to
bench run ``test_mode``.

The comparison with the 1.0 netlist found 4,055 changed points and 6 new
registers. The pin search moved six pins of the 1.0 reset multiplexers and
hold term and left three ports and the six registers to rebuild. The ports
keep their output buffers, whose inputs move to the new gates:

.. code-block:: text

   eco_patch: 9403 points compared, 4055 changed, 6 new, 0 gone
   eco_patch: rewire: 11 pins reaching 4066 points, distance 265164 -> 0, 4052 changed points fixed, 0 still differ, 0 broken
   eco_patch: rewire: _3816_/B from test_mode to test_mode | ~u_core_reset.held
   eco_patch: rewire: _3860_/A from test_mode to test_mode | ~u_core_reset.held
   eco_patch: rewire: u_ctl._0855_/A2 from test_mode to test_mode | ~u_ctl.u_port_reset.held
   eco_patch: rewire: u_ctl._0869_/A2 from test_mode to test_mode | ~u_ctl.u_ctl_reset.held
   eco_patch: rewire: u_ctl._0854_/B from u_ctl._0101_ to u_ctl._0101_ | ~u_ctl.u_port_reset.held
   eco_patch: rewire: u_ctl._0868_/B from u_ctl._0102_ to u_ctl._0102_ | ~u_ctl.u_ctl_reset.held
   eco_patch: after 6 rewired pins, 3 points changed
   eco_patch: cone of 22 gates over 19 frozen signals into 15 points
   spare_eco: output3853/A now on eco_scan_exit_point6
   spare_eco: 41 spares used, 61 nets to route again
   spare_eco: 0 router violations
   spare_eco: 370892 cells, none added, removed, resized or moved

The equivalence checker then proved the ECO netlist equal to the patched
RTL, in two chained proofs with ``test_mode`` free.

``_3816_`` and ``_3860_`` are the core reset multiplexer, whose OR gate also
gives the SRAM hold term; ``u_ctl._0854_`` and ``_0855_`` the multiplexer
of the port's core half, ``u_ctl._0868_`` and ``_0869_`` that of the
control reset. A first version of the search, which tried one pin at a
time, found two of the six; the patch then needed 156 gates and the flow
stopped for want of spares. Trying the two gates of a multiplexer together
found all six.

Spares used
-----------

From ``build/eco/scan_exit/spares.txt``; the distance is from the mean place
of what the cell connects to.

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares (distance in um)
   * - SDFH flop, ``clk``
     - ``spare_2_0_flop_0`` core ``held`` (24.7), ``spare_3_1_flop_0`` core
       ``after`` (19.9), ``spare_4_0_flop_0`` port ``held`` (37.6),
       ``spare_2_1_flop_0`` port ``after`` (32.9)
   * - SDFH flop, ``ctl_clk``
     - ``spare_0_2_flop_0`` control ``held`` (104.3), ``spare_3_0_flop_0``
       control ``after`` (12.4)
   * - NOR2 (12)
     - ``spare_3_0_nor_0/1`` (16.6, 16.3), ``spare_3_1_nor_0/1`` (16.3,
       16.6), ``spare_3_2_nor_0/1`` (38.6, 38.9), ``spare_2_0_nor_0/1``
       (29.0, 28.7), ``spare_2_1_nor_0/1`` (28.3, 29.1),
       ``spare_4_0_nor_0/1`` (39.0, 38.7)
   * - NAND2 (9)
     - ``spare_3_0_nand_0/1`` (17.3, 17.0), ``spare_3_1_nand_0/1`` (15.6,
       15.9), ``spare_3_2_nand_0`` (37.9), ``spare_2_0_nand_0/1`` (29.6,
       29.3), ``spare_2_1_nand_0/1`` (28.5, 28.4)
   * - INV (10)
     - ``spare_3_0_inv_0/1`` (17.8, 17.6), ``spare_3_1_inv_0/1`` (15.1,
       15.3), ``spare_3_2_inv_0/1`` (37.5, 37.7), ``spare_2_0_inv_0/1``
       (30.2, 30.0), ``spare_2_1_inv_0/1`` (27.4, 27.6)
   * - AO22 (3), AOI22 (1)
     - ``spare_3_0_ao_0`` (14.7), ``spare_3_1_ao_0`` (18.5),
       ``spare_2_0_ao_0`` (27.0), ``spare_3_0_aoi_0`` (15.8)

Both spare flops of ``ctl_clk`` are now in use, and the control ``held``
flop lies 104 um from its logic (``eco/scan_exit/settings.mk`` allows 120 um
for this change; on the 10 ns control clock its paths keep over 9 ns of
setup slack). The next change that needs a register on ``ctl_clk`` finds no
spare flop for it.

Spares left, by kind and region
-------------------------------

41 of 624 spare cells are used: 6 of 48 flops (none left on ``ctl_clk``),
10 of 96 INV, 9 of 96 NAND2, 12 of 96 NOR2, 3 of 48 AO22, 1 of 48 AOI22,
and no OAI22, XOR2 or BUF. Used cells by group (row from the south, column
from the west); every group not listed is whole:

.. list-table::
   :header-rows: 1

   * - Group
     - Used
   * - ``spare_4_0``
     - 2 NOR2, the flop
   * - ``spare_3_0``
     - 2 INV, 2 NAND2, 2 NOR2, AOI22, AO22, the flop (``ctl_clk``)
   * - ``spare_3_1``
     - 2 INV, 2 NAND2, 2 NOR2, AO22, the flop
   * - ``spare_3_2``
     - 2 INV, 1 NAND2, 2 NOR2
   * - ``spare_2_0``
     - 2 INV, 2 NAND2, 2 NOR2, AO22, the flop
   * - ``spare_2_1``
     - 2 INV, 2 NAND2, 2 NOR2, the flop
   * - ``spare_0_2``
     - the flop (``ctl_clk``)

The full table per kind is in ``build/eco/scan_exit/nets.txt``. The control
block's groups in the west of rows 2 to 4 are the ones mostly used; the
groups of rows 0, 1 and 5 and of columns 3 to 7 are whole.

Nets routed again
-----------------

``flow/eco_nets.py`` compares the 1.0 and 1.1 DEFs: 65 nets differ in their
wires or pins, 41 new ones and 24 changed ones, with 2,486.0 um of wire
after (571.2 um before on the changed ones). The new nets run from 0.6 to
123.5 um (the control ``held`` flop's output, 123.5 um, and its input,
119.4 um). The changed ones are the seven nets at the rewired multiplexer
and hold pins and at the synchronizer stages that the new registers read,
``test_mode`` (41.4 to 50.5 um), the buffered reset pins (``net3201``, 35.4
to 99.2 um, and ``net3835``, 36.6 to 54.0 um), the inputs of the three
output buffers, whose registers now feed the new gates while the buffers
take the gated values, the seven spare groups' tie nets, and four signal
nets that the router moved to make way (within 0.6 um of their length).
No clock net was touched, and the router left no marker.

New paths
---------

``make eco-report ECO=scan_exit`` times the routed 1.1 layout in the
functional mode, one corner a session (SS for setup, FF for hold), and for
each net that the change created writes the worst path through it into each
kind of endpoint. It does so twice: as signed off, with
``eco/scan_exit/opn_eco.sdc`` holding the six new registers at 0 (their
proven value in functional operation), and free, with that file left out so
that the registers are timed as data. Slack in ps, worst over the new nets
(``build/eco/scan_exit/new_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup SS, as signed off
     - Hold FF, as signed off
     - Setup SS, free
     - Hold FF, free
   * - SRAM clock gate enables
     - no path (constant)
     - no path (constant)
     - +417.3 (``g_table[3]`` bank 0)
     - +182.8 (``g_table[0]`` bank 0)
   * - Other clock gate enables
     - no path (constant)
     - no path (constant)
     - +257.0 (``u_ctl.u_response_gate``)
     - +171.0 (``u_ctl.u_response_gate``)
   * - Registers
     - +444.4 (``u_ctl.read_sel_bank``)
     - +97.8 (``u_ctl.read_sel_slot[2]``)
     - +254.4 (a register file output, through the core reset)
     - +33.6 (a new register's own input)
   * - Ports ``ctl_ack``, ``ctl_err``, ``ctl_irq``
     - +5,607.4 (``ctl_irq``)
     - +93.4 (``ctl_err``)
     - +5,378.9 (``ctl_ack``)
     - +93.4 (``ctl_err``)

Each new path, by net and kind of endpoint, from ``new_paths.txt`` as
``make eco-report`` wrote it in the release run (``runs/release_1_1.rst``);
a dash is no path, and the nets missing carry none in any of the four:

.. code-block:: text

   net                                        to         SS signed FF signed   SS free   FF free
   eco_scan_exit__002_                        register       444.4      97.8     427.9      78.0
   eco_scan_exit__003_                        register      9457.6     126.5    9444.5     126.5
   eco_scan_exit__003_                        port               -         -    5505.4     159.7
   eco_scan_exit__004_                        register           -         -    9633.0     110.4
   eco_scan_exit__005_                        register           -         -    9596.4     110.4
   eco_scan_exit__006_                        register           -         -    9601.8     103.1
   eco_scan_exit__007_                        register           -         -     612.5     103.1
   eco_scan_exit__008_                        register           -         -     699.6      61.7
   eco_scan_exit__009_                        register           -         -     699.6      61.7
   eco_scan_exit__010_                        register           -         -     659.3      60.4
   eco_scan_exit__011_                        register           -         -     564.0      60.4
   eco_scan_exit__012_                        register           -         -     706.3      89.9
   eco_scan_exit__013_                        register           -         -     706.3      50.2
   eco_scan_exit__014_                        register           -         -     615.4      78.0
   eco_scan_exit__015_                        register           -         -     615.4      33.6
   eco_scan_exit__016_                        port          5723.3      93.4    5718.0      93.4
   eco_scan_exit__017_                        port               -         -    5378.9     202.9
   eco_scan_exit__018_                        port               -         -    5378.9     149.9
   eco_scan_exit__019_                        port               -         -    5378.9     149.9
   eco_scan_exit__020_                        port          5676.1     111.8    5673.8     111.8
   eco_scan_exit__021_                        port          5607.4     115.4    5604.4     115.4
   eco_scan_exit_point0                       sram_gate          -         -     417.3     182.8
   eco_scan_exit_point0                       clock_gate         -         -     257.0     171.0
   eco_scan_exit_point0                       register           -         -     254.4      88.2
   eco_scan_exit_point10                      register           -         -     564.0      60.4
   eco_scan_exit_point11                      register           -         -    9690.4      92.8
   eco_scan_exit_point11                      port               -         -    5378.9     202.9
   eco_scan_exit_point12                      register           -         -     612.5     103.1
   eco_scan_exit_point13                      register           -         -     672.2      75.0
   eco_scan_exit_point14                      register           -         -     615.4      33.6
   eco_scan_exit_point2                       register           -         -     400.2      95.0
   eco_scan_exit_point3                       register           -         -    9413.2     136.5
   eco_scan_exit_point3                       port               -         -    5380.4     202.6
   eco_scan_exit_point4                       register       444.4      97.8     369.2      91.3
   eco_scan_exit_point5                       register      9457.6     126.5    9372.0     126.5
   eco_scan_exit_point5                       port               -         -    5437.9     159.7
   eco_scan_exit_point6                       port          5676.1     111.8    5378.9     111.8
   eco_scan_exit_point7                       port          5723.3      93.4    5403.6      93.4
   eco_scan_exit_point8                       port          5607.4     115.4    5401.5     115.4
   eco_scan_exit_point9                       register           -         -     740.4      57.9
   eco_scan_exit_q_u_core_reset_after         register           -         -     659.3      64.9
   eco_scan_exit_q_u_core_reset_held          sram_gate          -         -     417.3     182.8
   eco_scan_exit_q_u_core_reset_held          clock_gate         -         -     257.0     171.0
   eco_scan_exit_q_u_core_reset_held          register           -         -     254.4      57.9
   eco_scan_exit_q_u_ctl_u_ctl_reset_after    register           -         -    9623.6     103.1
   eco_scan_exit_q_u_ctl_u_ctl_reset_after    port               -         -    5551.8     149.9
   eco_scan_exit_q_u_ctl_u_ctl_reset_held     register           -         -    9372.0      92.8
   eco_scan_exit_q_u_ctl_u_ctl_reset_held     port               -         -    5378.9     179.2
   eco_scan_exit_q_u_ctl_u_port_reset_after   register           -         -     755.7      33.6
   eco_scan_exit_q_u_ctl_u_port_reset_held    register           -         -     369.2      75.0

As signed off, the paths that remain are those of the 1.0 logic through the
new gates: the port synchronizer's second stage through its new OR into the
read-select registers, and the port registers through the output gates. Free,
the held test mode of the core synchronizer reaches every register behind
the core reset with 254 ps to spare at 1 ns, the SRAM enables with 417 ps,
and the control reset's pin reaches the three outputs through the gates in
about 0.6 ns of the 6 ns that the host gives it. The worst slack of the
whole layout by the same script is +86.6 ps (SS) and +8.1 ps (FF), against
+86.6 ps and +7.9 ps on the 1.0 layout (``flow/eco_report.tcl`` run on
``build/flow``); sign-off's own figures for both releases follow.

Sign-off
--------

``signoff run eco/scan_exit/opn.toml -j 10 --record`` on the layout above:
**SIGNOFF PASS opn-eco-scan_exit: 29 passed**, with ``record`` writing the
change's row of ``runs/signoff.csv`` (``--record`` cannot be combined with
``--release``; the release run below signs off with ``--release`` against
this row). Beside the recorded sign-off of release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, functional mode, SS
     - +97.4 ps, ``ring_in_tag[0]`` to ``u_ring.ext_valid_q``
     - +97.4 ps, the same path
   * - Hold, functional mode, FF
     - +0.9 ps, ``res_c3_0_data[27]`` into its R1 register
     - +0.7 ps, the same path
   * - Setup, shift mode, SS
     - +744.7 ps
     - +744.7 ps
   * - Hold, shift mode, FF
     - +0.9 ps
     - +0.7 ps
   * - Output setup (SS) and hold (FF), functional mode
     - +175.5 ps, +40.9 ps
     - +175.4 ps, +41.0 ps
   * - Port skew ``clk`` (SS), clock slew (TT)
     - 15.3 ps, 27.7 ps
     - 15.3 ps, 27.7 ps
   * - IR drop VDD, VSS
     - 1.01%, 0.98%
     - 1.01%, 0.98%
   * - Power, workload
     - 92.48 mW
     - 92.48 mW
   * - Wire length
     - 418,056 um
     - 419,971 um
   * - Exceptions, excepted endpoints
     - 14, 538
     - 15, 546
   * - Timed endpoints
     - 33,170
     - 33,174
   * - Frozen
     - 
     - 0 changes in placement, base layers, clock tree, pins, pin order,
       outline and ports
   * - Coverage, mutants
     - 100%; 30 of 30, 20 of 20
     - 100% (309 lines, 123 branches); 29 of 30, 20 of 20

The one mutant that survived every bench run is the clearing term of
``held`` stuck at 1 in the port's core-half synchronizer, so that the hold
ends at the first edge after test mode whatever the synchronizer holds. In
zero-delay simulation that leaves, after a one-step exit, one cycle of no
reset only after every register of that half has been cleared once, and no
bench run, sweep or gate-level run showed it. The proof of the reset
synchronizer (``make check-held-proof``) now asserts that a reset held from
the end of test mode acts without a gap, from any start state, and
``make check-held-proof-bad`` applies this mutant to a copy and requires
the proof to fail; it does.

The first full sign-off of the change failed four checks, each mended at
its cause before this run:

- ``crossings``: with the new registers timed as data, the reset pins
  reached every register through the multiplexers, and the synchronizers'
  reset took the new registers. The functional mode now holds them at 0 by
  case analysis (``eco/scan_exit/opn_eco.sdc``), which the proof backs.
- ``electrical``, ``port_buffers``: new gates sat directly on the reset
  pins and then on the three control outputs. The flow now takes a port's
  buffered copy and keeps each output buffer, moving its input.
- ``exceptions``: a bound that the case analysis made needless matched no
  path, and was taken out.
- ``record``: the change had no row in ``runs/signoff.csv`` yet.
