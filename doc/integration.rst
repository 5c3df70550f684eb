Operand network integration
===========================

The operand network is a hardened block of one array, 180.468 um wide and
139.32 um high, built flat in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) on the product's stack, which ends at M7. It contains 18
``fakeram7_256x34`` macros and about 38,000 cells. You place it between the
array's eight functional-unit clusters, with its ring neighbours to the east
and the array sequencer and control master to the west. What the block does at
its ports is specified in *Operand network interface*, and its floorplan,
clocking and budgets are derived in *Operand network plan*.

Three releases of the block are built. Release 1.0 is the block that this
page describes first. Release 2.0 has the RTL of release 1.1, which is
release 1.0 with the scan exit change, laid out for a core clock of 1.2 GHz
in the outline and with the pins of release 1.0. Release 3.0 is the same RTL
laid out at 1.0 GHz in a smaller outline. Release 1.1 itself, a metal-only
change of the 1.0 layout, is no longer built, because the change does not
fit the spare cells of that layout. Release 2.0 takes its place where you
need the 1.0 outline with the test rules of 1.1. What differs for you is
given in sections "The 1.2 GHz grade (release 2.0)" and "The compact outline
(release 3.0)".

Pins
----

Every signal pin lies on the edge of the block, on M3 on the north and south
edges and on M4 on the east and west edges. The x and y coordinates below count
from the block's lower left corner, and the exact pin positions are in
``opn.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Ports
     - Pins
     - Position
   * - North
     - ``res_c<C>_*`` and ``opd_c<C>_*`` of clusters 0 to 3
     - 660
     - Cluster C within x = 1.08 + 37.86 C to 38.94 + 37.86 C
   * - South
     - The same for clusters 4 to 7
     - 660
     - Cluster C + 4 under cluster C
   * - East
     - ``ring_in_*``, ``ring_out_*``
     - 144
     - y = 57.66 to 81.66
   * - West
     - ``ctl_*``, ``seq_start``, ``clk``, ``ctl_clk``, ``rst_n``,
       ``ctl_rst_n``, ``scan_*``, ``test_mode``
     - 120
     - Anywhere on the edge

Each cluster owns a column of the block. Its result and operand registers sit
just inside its pins, and its command tables and register file lie further
down the same column, so you should place cluster C beside its column. The ring
pins keep to the middle of the east edge because the station register must
lie within 350 ps of them on either side (266.5 ps in release 2.0). The control port and the strobe enter
on the west edge beside the control block. The LEF blocks M1 to M7 over the
whole block, so no chip wiring can cross it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode
     - Period
     - Use
   * - ``clk``
     - func
     - 1.0 ns
     - Core clock of the crossbar, tables, register files and ring station
   * - ``ctl_clk``
     - func
     - 10 ns
     - Control port, asynchronous to ``clk``
   * - ``clk``, ``ctl_clk``
     - shift
     - 10 ns
     - Scan shift with ``scan_en`` = ``test_mode`` = 1

The two clocks have no phase or frequency relation. Every transfer between
them crosses inside the block, through synchronizers or as data held stable
behind them, so you can take the clocks from unrelated sources. The block was closed with 30 ps of setup uncertainty
and 8 ps of hold uncertainty on both.

The block's own tree delays each clock from its pin to the registers. The
port budgets below count from the mean of that arrival, so the registers of
the clusters, the ring neighbours and the control master should be clocked at
about the same time as the block's registers. The mean arrivals below are
those of the sign-off run that recorded ``runs/signoff.csv``, and the spread
is that of ``make clock-report``, both on the extracted wires of the final
layout. The figures are also contained in the timing models.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS
     - At TT
     - At FF
     - Spread at SS
   * - ``clk`` (7,526 registers, 46 spare flops included)
     - 194 ps
     - 144 ps
     - 116 ps
     - 28 ps
   * - ``ctl_clk`` (102 registers, 2 spare flops included)
     - 92 ps
     - 68 ps
     - 54 ps
     - 9 ps

The SRAMs' clocks arrive from 197 ps to 212 ps at SS. In ``opn_func.sdc``
every port delay names as its reference pin the clock pin of the register
whose arrival lies nearest the mean. At SS that pin's clock arrives between
160 ps (early) and 189 ps (late) for ``clk``, and between 74 ps and 86 ps for
``ctl_clk``, under the block's 5% OCV.

Resets
------

Both resets are active low. They may be asserted at any time, and each is
taken into its clock domain through a two-flop synchronizer, so its release
needs no timing relation to either clock. The ``clk`` half of the control
port takes the control reset from the ``ctl_clk`` half. The wire from each
reset pin to the first stage of its synchronizer is bounded at 1 ns inside
the block. The minimum low pulse of each pin is given in *Operand network
interface*, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Domains
   * - ``rst_n``
     - ``clk``
   * - ``ctl_rst_n``
     - ``ctl_clk``, and through it the ``clk`` half of the control port

Assert both resets at power-up, because the core and the control port are
each cleared only by their own. They may be released in either order. A
control request made while the core is still in reset is answered at once
with ``ctl_err``. Each reset can also be applied alone later, and what each
clears and what it leaves running is given in *Operand network interface*
(section "Resets"). With ``test_mode`` at 1 the pins act on the
registers directly, without the synchronizers, so both must stay high through
scan shift (see below).

Port budgets
------------

The block assumes the budgets below in releases 1.0, 1.1 and 3.0, which come
from its locked limits and its constraints. Those of release 2.0 are given
in section "The 1.2 GHz grade (release 2.0)". Each delay is the share of the cycle that lies outside the
block, counted from the mean clock arrival at the block's registers. The
minimum delay is 0 for every port, so you must keep each input stable until
that mean arrival. The block in turn keeps every output stable until it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 24 18

   * - Ports
     - Direction
     - Clock
     - Maximum delay outside
     - Load
   * - ``res_*``, ``seq_start``
     - in
     - ``clk``
     - 400 ps
     -
   * - ``opd_*``
     - out
     - ``clk``
     - 450 ps
     - 5 fF
   * - ``ring_in_*``
     - in
     - ``clk``
     - 650 ps
     -
   * - ``ring_out_*``
     - out
     - ``clk``
     - 650 ps
     - 10 fF
   * - ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``
     - in
     - ``ctl_clk``
     - 4 ns
     -
   * - ``ctl_ack``, ``ctl_err``, ``ctl_rdata``, ``ctl_irq``
     - out
     - ``ctl_clk``
     - 4 ns
     - 5 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``clk``
     - 40% of the period
     - 5 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``ctl_clk``
     - 40% of the period
     - 5 fF

Every input was timed as driven by a ``BUFx4_ASAP7_75t_L``. The ring budget is
the tightest, because the neighbouring stations use most of the cycle and leave
350 ps on each side of the station register. ``scan_en`` and ``test_mode``
must be static in functional operation. In scan shift ``scan_en`` is timed
against ``clk`` like ``scan_in[14:0]``, with 4 ns (40% of the 10 ns period)
outside the block.

Test mode and scan
------------------

Every flop except the spare ones is a scan flop, in 16 chains. In releases
2.0 and 3.0 the four registers that hold test mode after its end are in no
chain either (section "Test mode and spare cells"). Shift runs at 100 MHz on
both clocks with ``scan_en`` and ``test_mode`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chains
     - Clock
     - Cells
     - Registers
   * - 0 to 14
     - ``clk``
     - 498 or 499 each
     - All core registers
   * - 15
     - ``ctl_clk``
     - 100
     - The control port's registers on ``ctl_clk``

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. No chain crosses a clock
domain, so chain 15 must be shifted with ``ctl_clk``. The scan cell
(``SDFHx1``) has only a QN output, so every cell inverts the bit that it passes
on, and your patterns must follow the chain order and the inversions of
``opn.v``. The flow lists both in ``build/flow/scan_chains.txt``. Clock gates
open while ``scan_en`` is 1, so the gated registers shift too.

While ``test_mode`` is 1 the SRAMs' chip enables are held low, so shift leaves
the command tables as they were, and the reset pins act on the registers
directly. You must therefore hold ``rst_n`` and ``ctl_rst_n`` high (inactive)
for the whole of shift, or a reset pulse clears the chains. The shift-mode
constraints assume this and hold both reset pins at 1, so no path from them is
timed in shift. Capture cycles (``scan_en`` at 0, ``test_mode`` at 1) have no
mode of their own in the constraints.

Shift leaves arbitrary values in every register. How you leave test mode
depends on the release you integrate.

Every release: leave test mode under both resets, in this order:

1. Set ``scan_en`` to 0 and keep ``test_mode`` at 1.
2. Assert ``rst_n`` and ``ctl_rst_n`` and run both clocks for at least two
   cycles each.
3. Lower ``test_mode`` while both resets stay asserted.
4. Release both resets.

Release 1.0 only: with ``test_mode`` lowered together with the resets, a
shifted access register can write a table before the reset has passed its
synchronizer, and ``ctl_ack`` can rise without a request. The scan exit
sweep failed every one of 20 seeds on the 1.0 netlist (``runs/eco_scan_exit.rst``).

Releases 2.0 and 3.0, which have the RTL of release 1.1, also allow the exit
in one step, as a test controller that drives ``scan_en``, ``test_mode`` and
both resets from one register does:

1. Set ``scan_en`` and ``test_mode`` to 0 and assert ``rst_n`` and
   ``ctl_rst_n``, in the same cycle, at any phase of either clock.
2. Keep both resets asserted for at least four ``ctl_clk`` cycles.
3. Release both resets.

In this exit the SRAMs stay disabled and ``ctl_ack``, ``ctl_err`` and
``ctl_irq`` stay 0. ``ctl_rdata`` may show a shifted value until the second
``ctl_clk`` edge after ``test_mode`` falls, and ``opd_*`` and ``ring_out_*``
until the first ``clk`` edge, so sample none of them there. *Operand network
interface* (Test mode) gives the rules of both releases side by side.

In functional operation ``scan_out`` shows the last register of each chain
and is not defined.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its M7 straps. Each net has 17 straps
of 0.544 um width at a pitch of 10.8 um, running north to south from
y = 1.071 um to 138.249 um. The left edges of the ``VDD`` straps lie at
x = 3.512 + 10.8 k um and those of the ``VSS`` straps at x = 2.808 + 10.8 k um
(k = 0 to 16). Below them the block has its own M5 and M6 mesh, its M1 and M2
rails and M5 straps over each SRAM.

The chip's feed must land on every M7 strap, along its whole length. The
block's static IR drop was estimated with the feed on all M7 straps, at the
typical corner (0.70 V), with each SRAM at 4.8 mW (its own view's clocked power
plus the 2.0 mW of the specification), for about 118 mW in all. A feed that
reaches fewer straps, or only their ends, adds drop inside the block that these
figures leave out.

The limit is 3% of the supply on each rail for the block and the chip
together, because the drops of the two levels add. The block takes the first
share, and the chip's grid and bumps must stay within the rest.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block
     - Left to the chip
   * - ``VDD``
     - 1.37% (9.6 mV)
     - 1.63% (11.4 mV)
   * - ``VSS``
     - 1.40% (9.8 mV)
     - 1.60% (11.2 mV)

These drops come from ``make grid-report`` on the final layout. The grid
shares M1 to M7 with the signal wiring, and the table below gives the share of
each layer's routing tracks in the core that the grid takes, from the same
report. A track counts as taken where a wire of the layer's minimum width on
it would come closer than the minimum spacing to a grid wire or via. The
sign-off run that recorded ``runs/signoff.csv`` measured its own static drop
on the same grid with the workload's power (92.7 mW, the SRAMs at their
view's power): 1.06% (7.4 mV) on ``VDD`` and 1.11% (7.8 mV) on ``VSS``. Both
drop figures rest on the SRAM's abstract view and are estimates.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Tracks taken by the grid
   * - M1
     - vertical
     - 17.2%
   * - M2
     - horizontal
     - 9.3%
   * - M3
     - vertical
     - 0.6%
   * - M4
     - horizontal
     - 1.3%
   * - M5
     - vertical
     - 8.8%
   * - M6
     - horizontal
     - 7.3%
   * - M7
     - vertical
     - 12.2%

Spare cells
-----------

The block contains 48 groups of spare cells for metal-only fixes, on a grid
of 8 columns by 6 rows spread evenly over the core. A group that would fall on
an SRAM or its keep-out is moved to the nearer free side. Every group has its
own ``TIELOx1`` cell, which ties all inputs of the group low, and every output
is left open. The spare flop is clocked by ``clk``, or by ``ctl_clk`` where the
group lies in the control block. It is in no scan chain, so the chain lengths
above are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Cell
     - Per group
     - Instance name
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - ``spare_<row>_<column>_inv_<index>``
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - ``spare_<row>_<column>_nand_<index>``
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - ``spare_<row>_<column>_nor_<index>``
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - ``spare_<row>_<column>_aoi_0``
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - ``spare_<row>_<column>_oai_0``
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - ``spare_<row>_<column>_ao_0``
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - ``spare_<row>_<column>_xor_0``
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - ``spare_<row>_<column>_buf_0``
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - ``spare_<row>_<column>_flop_0``
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ``spare_<row>_<column>_tie``, driving net ``spare_<row>_<column>_low``

Rows count from 0 at the south and columns from 0 at the west, and the index
counts from 0. The library has no two-input multiplexer, so a multiplexer fix
uses the AO22 with the group's spare inverter on its select.

Views
-----

``make views`` writes the views of release 1.0 to ``build/views/`` from the
routed block, building whatever stage of the layout is out of date first.
Each view is written again only when the content of its inputs changes. The
views of releases 2.0 and 3.0 are written beside their own layouts, with the
same scripts, files and names (sections "Views of release 2.0" and "Views of
release 3.0"). ``make views`` and ``make check-views`` build no ECO layout,
so there is no set of views for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``opn.gds``
     - Layout of the routed block, with fill
   * - ``opn.lef``
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` on the M7 straps,
       and M1 to M7 blocked over the whole block
   * - ``opn_ss.lib``
     - Timing model at SS (0.63 V, 100 C)
   * - ``opn_tt.lib``
     - Timing model at TT (0.70 V, 25 C)
   * - ``opn_ff.lib``
     - Timing model at FF (0.77 V, 0 C)
   * - ``opn.v``
     - Routed netlist without supply pins, taps or fill
   * - ``opn.spef``
     - Parasitics extracted from the routed block
   * - ``opn_func.sdc``
     - Constraints of the functional mode, as the block was signed off,
       without driving cells
   * - ``opn_shift.sdc``
     - Constraints of scan shift, likewise

Each model was written in a session of its own with only its corner's
libraries, the extracted parasitics and ``opn_func.sdc``. In one session with
several corners, every model would get the slow clock to output and hide
hold misses at the chip level. The models contain setup and hold checks at the
inputs, clock to output at the outputs and the clock tree's delays. Their
setup and hold checks include the block's 5% OCV (10% on the SRAMs). Their
clock to output is written without it, so your own derates cover it. No model
is written for scan shift, which you time with ``opn.v``.

The constraints are written from the block's own constraints on the routed
block, one file for each mode. Every port delay names as its reference pin
the clock pin of the register whose arrival lies nearest the mean, so the
files apply to ``opn.v`` and not to the model. The ``set_driving_cell`` lines
are left out, because a timing model counts the clock pin's driver into every
arc.

View checks
~~~~~~~~~~~

``make check-views`` reads every view back in the tool that you would read it
with and fails if any check fails. The logs are ``build/views/check_*.log``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - View
     - Read with
     - Checked
   * - ``opn_func.sdc``, ``opn_shift.sdc``
     - OpenSTA ``read_sdc`` on ``opn.v`` and ``opn.spef``
     - No driving cell and no sourced file. ``scan_en`` held at 0 in func
       and left free in shift, where ``test_mode`` is held at 1. The
       functional port delays equal the budgets above.
       Each file reads on the linked netlist without a warning, so every
       object that it names exists. ``report_checks`` at SS in each mode
       shows no negative setup or hold slack.
   * - ``opn.v``
     - OpenSTA ``read_verilog`` and ``link_design`` with the SS cell
       libraries
     - Links without a warning, so no cell becomes a black box.
   * - ``opn.spef``
     - OpenSTA ``read_spef``
     - Reads without a warning. No net is partly annotated, and every
       unannotated driver (714 in release 1.0) has no load.
   * - ``opn_ss.lib``, ``opn_tt.lib``, ``opn_ff.lib``
     - OpenSTA ``read_liberty``
     - Cell ``opn`` with the netlist's 1,584 port bits and their directions.
       Every input has a setup and a hold arc from the clock of its port
       delay, except that the resets have no hold arc and the static
       ``scan_en`` and ``test_mode`` have none. Every output has a clock to
       output arc from its clock. The shortest clock to output falls from SS
       to TT to FF.
   * - ``opn_ss.lib`` in a top level
     - OpenSTA, with the port delays of ``opn_func.sdc`` and the block's
       derates
     - No port has negative setup or hold slack, with each input delay
       moved later and each output delay earlier by the reference
       register's clock arrival. Every port's slack is within 20 ps of the
       netlist's, except at the resets, whose bound is a path exception
       that a model cannot carry. The largest difference in release 1.0 is
       12.9 ps (hold at ``ctl_addr[3]``).
   * - ``opn.lef``
     - OpenROAD ``read_lef`` over the kit's full stack
     - Macro ``opn`` of class ``BLOCK``, its size equal to the routed die.
       One pin for each port bit, with its direction, on the port's edge
       and on that edge's layer (M3 north and south, M4 east and west).
       ``VDD`` and ``VSS`` on M7 alone. An obstruction over the whole block
       on every routing layer up to M7, and no shape above M7.
   * - ``opn.gds``
     - KLayout
     - One top cell ``opn``, whose bounding box equals the LEF size from
       the origin. No shape on M8 or V7 and above. ``fakeram7_256x34``
       placed 18 times and empty.

``make check-views-bad`` breaks every view in a copy under
``build/views/bad/`` and passes only if each check above reports its fault.

The checks leave out the following, which sign-off or the chip covers:
timing at TT and FF on the netlist, and through the TT and FF models against
the budgets; the capture cycles of scan test; the positions of the LEF pins
against the GDS; DRC and LVS of ``opn.gds``; and the accuracy of the
extraction itself.

The 1.2 GHz grade (release 2.0)
-------------------------------

Release 2.0 is the RTL of release 1.1 laid out anew for a core clock of
1.2 GHz (833 ps) at the slow corner. Its function, registers and latencies in
cycles are those of release 1.1, so everything that this page and *Operand
network interface* say about cycles holds unchanged. It keeps the outline of
release 1.0: the die of 180.468 um x 139.32 um, every signal pin on the same
edge, layer and place, the M7 supply straps and the obstruction through M7.
Its abstract can therefore take the place of the 1.0 abstract in the chip
without a change to the chip's floorplan or wiring: ``make check-views``
compares the grade's ``opn.lef`` with that of release 1.0 and finds the same
size and the same 1,586 pins, each on the same layer with the same shape and
place.

Release 2.0 is signed off: ``make release`` from a clean clone of commit
27d3422 gave **SIGNOFF PASS opn_1200: 29 passed** with the release bars
(``runs/clean_release.rst``). The views below come from that layout. Its
open and weak items are listed at the end of this section.

Port budgets by release
~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers, as
in section "Port budgets", and the minimum delay is 0 for every port. Drivers
and loads are the same in every release.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 23 23

   * - Ports
     - Dir
     - Clock
     - Releases 1.0, 1.1 and 3.0
     - Release 2.0
   * - ``clk`` period
     -
     -
     - 1,000 ps
     - 833 ps
   * - ``res_*``, ``seq_start``
     - in
     - ``clk``
     - 400 ps
     - 333.2 ps
   * - ``opd_*``
     - out
     - ``clk``
     - 450 ps
     - 374.9 ps
   * - ``ring_in_*``
     - in
     - ``clk``
     - 650 ps
     - 566.5 ps
   * - ``ring_out_*``
     - out
     - ``clk``
     - 650 ps
     - 566.5 ps
   * - ``ctl_*``
     - in, out
     - ``ctl_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``ctl_clk``
     - 40% of the period
     - 40% of the period

``ctl_clk`` and scan shift stay at 10 ns, and the uncertainty at 30 ps for
setup and 8 ps for hold. The wire from each reset pin to its synchronizers is
bounded at 833 ps inside the block in release 2.0, and ``rst_n`` must be held
low for two ``clk`` cycles (1.67 ns).

At sign-off the grade's ports keep these budgets with the setup margins
below (slow corner, functional mode). The ring inputs take the least:
their path through the tag compare into the station's valid register is the
grade's worst setup path.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports (release 2.0)
     - Budget outside
     - Worst setup slack at SS inside
   * - ``ring_in_*``, through the tag compare
     - 566.5 ps
     - +35.6 ps (``ring_in_tag[7]`` into ``u_ring.ext_valid_q``)
   * - ``ring_out_*``
     - 566.5 ps
     - +111.7 ps
   * - ``opd_*``
     - 374.9 ps
     - +232.9 ps
   * - ``res_*``, ``seq_start``
     - 333.2 ps
     - +253.1 ps
   * - Reset pins to their synchronizers
     - bound 833 ps
     - +547.4 ps

The slacks are those of ``make class-report GRADE=1200`` on the final
layout, which times it as sign-off does (its worst path, +35.6 ps, is
sign-off's worst setup slack). The worst hold at FF, +6.2 ps, is on a scan
path inside register file 7 (``g_rf[7].u_regfile``). The class report does
not list the ``ctl_*`` and scan ports. Their paths have at least sign-off's
worst setup slack of +35.6 ps and worst hold of +6.2 ps, which cover every
path.

Clocks by release
~~~~~~~~~~~~~~~~~

The grade has a clock tree of its own, built with the settings of release
1.0. Its arrivals differ from those of section "Clocks", which are release
1.0's; the port budgets of each release count from its own mean arrival, and
its timing models contain its own tree.

.. list-table::
   :header-rows: 1

   * - Clock, release 2.0
     - Mean arrival at SS
     - At TT
     - At FF
     - Spread at SS
   * - ``clk`` (7,529 registers)
     - 220 ps
     - 166 ps
     - 136 ps
     - 30 ps
   * - ``ctl_clk`` (103 registers)
     - 96 ps
     - 71 ps
     - 57 ps
     - 3 ps

The SRAMs' clocks arrive from 217 ps to 229 ps at SS. The mean arrivals are
those of the grade's sign-off, and the spread is that of ``make clock-report
GRADE=1200``, both on the extracted wires of the final layout. The clock
arrivals of the port registers spread by 14.4 ps at SS (sign-off
``clocks``, port skew; bar 41.65 ps).

Ring link
~~~~~~~~~

The ring budgets of both grades assume the same link between two arrays,
from the ``ring_out_*`` pins of one block to the ``ring_in_*`` pins of the
next. In release 1.0 a ring port has 650 ps outside the block, of which the
neighbouring station takes 350 ps beside its station register, and that
leaves 300 ps for the link. The link does not speed up with the clock. At
833 ps the two stations therefore share 833 - 300 = 533 ps, which gives
266.5 ps on each side of the station register and 300 + 266.5 = 566.5 ps
outside each ring port. You must keep every link of the ring within 300 ps at
the slow corner, whichever release you integrate.

SRAM power and the grid
~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM counts 2.4 mW for power and static IR drop in release 2.0, the
2.0 mW of release 1.0 scaled with the clock. Sign-off adds it to the power
that the SRAM's view gives, which already rises with the clock, so the
grade's drop errs on the safe side. The grid, its straps and the supply pins
are those of release 1.0, so the chip's feed lands on the same M7 straps. The
drops and track shares of section "Power" are those of release 1.0. For
release 2.0 the block's share of the 3% is the drop that its own sign-off
gives, 1.16% on ``VDD`` and 1.21% on ``VSS`` with 111.0 mW on the workload at
833 ps, and the chip keeps the rest. Those figures are estimates, as in
release 1.0.

Test mode and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has the 16 chains, clocks and shift rules of release 1.0. The four
registers that hold test mode after its end (``held`` and ``after`` in the
synchronizers of the core reset and the control reset) are ordinary
registers in the grade, and they stay out of the chains
(``flow/unscanned.txt`` names them). The grade was stitched afresh, so take
the chain order, lengths and inversions from its own ``opn.v`` and from
``build/grade_1200/flow/scan_chains.txt``.

Your test program must know the following of these four registers:

- Your patterns can neither load nor observe them. Model them in your test
  generation as registers outside the chains, clocked by ``clk``
  (``u_core_reset``) or by ``ctl_clk`` (``u_ctl.u_ctl_reset``), with no
  reset.
- Their state in test mode is known: at every edge of its clock with
  ``test_mode`` at 1, ``held`` takes 1 and ``after`` takes 0. Apply at least
  one edge of each clock with ``test_mode`` at 1 before the first capture,
  which any shift does.
- Scan capture cannot test them: their values are constant in test mode
  (``held`` 1, ``after`` 0), and ``held`` reaches the resets and the SRAM
  hold only through an OR with ``test_mode``. So scan tests neither the four
  registers nor the faults that only other values of them would show; count
  those as untestable by scan. Their function is covered by the
  one-step scan exit on the routed netlist (``make scan-exit-sweep
  GRADE=1200``, 20 seeds of 36 phase pairs), the four-state reset, the
  proofs of ``make check-held-proof`` and the equivalence with the RTL, not
  by scan test.
- Timed as data they keep at least +226.0 ps of setup and +24.2 ps of hold
  at 833 ps (``make held-report GRADE=1200``). The functional-mode
  constraints hold their inverted outputs at 0.

Both ways of leaving test mode that section "Test mode and scan" gives hold
in release 2.0: the order under both resets, and the exit in one step with
the resets held for at least four ``ctl_clk`` cycles. The test-mode rules of
release 1.1 in *Operand network interface* (Test mode) hold for release 2.0
unchanged.

The grade holds the 48 groups of spare cells of release 1.0 on the same grid
and with the same names and cells, each cell within 2.2 um of its place in
1.0. None of them is used, because its scan exit logic is synthesized with
the rest of the RTL.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

You build the grade with ``GRADE=1200`` on the make targets of the flow (for
example ``make final gds GRADE=1200``), in ``build/grade_1200``. ``make
views`` writes its views into ``build/grade_1200/views``, beside those of
release 1.0 in ``build/views``, with the same scripts and the file names of
section "Views". Its ``opn_func.sdc`` holds the case analysis on the four
registers that hold test mode, and its models are timed at 833 ps. ``make
check-views`` reads every set back with the same checks, each against the
port budgets of its own release, and compares the grade's ``opn.lef`` with
that of release 1.0 in size and pins.

Open and weak items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is signed off with these items open or weak; the README lists
them with the same runs.

- The four-state ``races`` run at 833 ps (listed miss, *Design review*
  finding 45). In the four-state simulator the bench's
  ``races`` run fails at 0.833 ns (and at 0.80, 0.86 and 0.90 ns, not at
  1.0 ns): after a load that a racing core reset refused, it reads back a
  table word that no load wrote, which is X in four states. The block
  refuses the load as the interface allows; the bench relies on unwritten
  SRAM words reading 0. Run: ``make bench-four-state
  BENCH_PERIOD_NS=0.833``. The two-state runs of the sign-off pass. Do not
  rely on the content of a table word that no load has written since power-up.
- Edge coincidences of ``clk`` and ``ctl_clk``. At 833 ps the control clock
  drifts against ``clk`` by 4 ps a control cycle, so their edges pass within
  any distance of each other. The crossings are built for that (synchronizers
  and held data, sign-off ``crossings``), and ``make check-bench-periods-all``
  runs every bench run at 22 core periods, but no run forces an exact
  coincidence of the two clocks' edges.
- The one-step exit of the control port from test mode is checked by a unit
  bench on the RTL only (``make check-ctl-exit``); on the routed netlist the
  scan exit sweep covers it (``make scan-exit-sweep GRADE=1200``, 0 false
  acknowledges in 20 seeds).
- The four registers that hold test mode after its end are in no scan chain
  (section "Test mode and spare cells"; ``make check-unscanned-bad
  GRADE=1200``, ``make held-report GRADE=1200``).
- The ring ports carry the grade's setup margin, +35.6 ps at SS, on
  ``ring_in_tag[7]`` through the tag compare into the station's valid
  register (sign-off ``slack``, ``make class-report GRADE=1200``). Keep the
  ring link within its 300 ps.
- The SRAM's view is typical and abstract only, so the SRAM timing, the SRAM
  power and the IR drop are estimates (section "Caveats").

The compact outline (release 3.0)
---------------------------------

Release 3.0 is the RTL of release 1.1 laid out anew at 1.0 GHz for an array
that gives the operand network about a fifth less area. Its ports, port
budgets, clocks, timing in cycles and test rules are those of release 1.1:
everything that this page and *Operand network interface* say of release 1.1
holds for it, with the port budgets of the column "Releases 1.0, 1.1 and
3.0" in section "Port budgets by release". Only the outline, the places of
the pins along their edges and the abstract are its own, so the chip's
floorplan and wiring must take its abstract, not 1.0's.

Release 3.0 is signed off: ``make release`` from a clean clone of commit
27d3422 gave **SIGNOFF PASS opn_compact: 29 passed** with the release bars
(``runs/clean_release.rst``). The views below come from that layout, and
``make check-views`` reads them back.

Abstract
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 3.0
   * - Size
     - 159.786 um x 123.390 um (19,716 um2), core 157.626 um x 121.230 um at
       a margin of 1.08 um
   * - North edge, M3
     - The 660 pins of clusters 0 to 3 (``res_c0_*`` ... ``opd_c3_*``), in
       1.0's order, centres from x = 23.985 um to 117.477 um, at least
       0.072 um apart
   * - South edge, M3
     - The 660 pins of clusters 4 to 7, in 1.0's order, from x = 23.985 um
       to 116.181 um
   * - East edge, M4
     - The 144 ring pins, in 1.0's order, from y = 53.388 um to 68.220 um, at
       least 0.096 um apart
   * - West edge, M4
     - The 120 control, sequencer, clock, reset and test pins, in 1.0's
       order, from y = 0.684 um to 122.796 um
   * - Supplies
     - ``VDD`` and ``VSS`` as 15 straps each on M7, 0.544 um wide at a pitch
       of 10.8 um for each net, over the full height of the core
   * - Obstruction
     - M1 to M7 over the whole block; nothing above M7

Each pin keeps the layer, shape, edge and order along the edge that it has
in release 1.0; its place along the edge is 1.0's scaled by the edge's
length (0.885) and put on its layer's track. ``make check-views`` compares
the order of every edge of the part's ``opn.lef`` with 1.0's and fails on
two swapped pins (``make check-views-bad``). The ring pins stay at the middle
of the east edge, and the station's S and E registers stand within 6.3 um
of the core's east edge beside them (``make region-table
OUTLINE=compact``), as the ring link's 300 ps needs.

Clocks, power and test
~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival at the registers is 191.7 ps at SS, 142.6 ps at TT
and 115.3 ps at FF for ``clk`` (skew 28.6 ps at SS), and 88.5 ps, 65.4 ps
and 52.3 ps for ``ctl_clk`` (``make clock-report OUTLINE=compact``). The
port budgets count from these means as in section "Port budgets". The setup
margin at SS is +109.8 ps on the ring inputs (``ring_in_data[21]`` into the
station's output register), +179.0 ps on ``ring_out_*``, +305.8 ps on
``opd_*`` and +374.4 ps on ``res_*`` and ``seq_start`` (``make class-report
OUTLINE=compact``). The worst hold at FF is +7.7 ps.

Each SRAM counts 2.0 mW for power and static IR drop, as in release 1.0.
The block draws 92.8 mW on the workload at TT, of which the SRAMs 62.8 mW,
and its static drop is 1.44% on ``VDD`` and 1.60% on ``VSS`` (sign-off
``power`` and ``ir``; estimates, section "Caveats"). The grid has 1.0's
layers and pitches on the smaller die; leave the chip the rest of the 3%.

Scan and test mode follow release 1.1: 16 chains, chain 15 on ``ctl_clk``,
the four registers that hold test mode after its end outside the chains
(``flow/unscanned.txt``), and both ways of leaving test mode. The part was
stitched afresh, so take the chain order, lengths and inversions from its
own ``opn.v`` and ``build/compact/flow/scan_chains.txt``. What section "The
1.2 GHz grade (release 2.0)" says a test program must know of the four
registers holds for release 3.0. Timed as data they keep at least +302.3 ps
of setup and +26.8 ps of hold at 1.0 GHz (``make held-report
OUTLINE=compact``). The part holds 40 groups of spare cells on an 8 x 5 grid,
none used.

Views of release 3.0
~~~~~~~~~~~~~~~~~~~~

``make final gds OUTLINE=compact`` builds the part in ``build/compact``, and
``make views`` writes its views into ``build/compact/views`` beside those of
the other releases, with the same scripts and file names (section "Views");
its ``opn_func.sdc`` holds the case analysis on the four held registers, and
its models are timed at 1.0 GHz. ``make check-views`` reads them back against
the budgets of release 1.1 and compares the pin order of its ``opn.lef``
with release 1.0's.

Open and weak items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The floorplan gate is not met. The global route of the kept arrangement
  asks for 107% at its tightest window, over the 100% that the plan sets
  before detailed routing, with 0.6% of the die above 100%
  (``build/compact/flow/5_1_global_route.congestion.txt``), and none of the
  three arrangements of ``runs/compact_floorplan.rst`` met it. The layout
  routed with 0 violations and signs off.
- Carried over from release 1.1 and the grade: the four registers that hold
  test mode are unscanned; the control port's exit bench runs on the RTL only
  (on the routed netlist ``make scan-exit-sweep OUTLINE=compact`` covers the
  one-step exit); DRC runs on the deck's sampled windows.
- The SRAM's view is typical and abstract only, so the SRAM timing, the
  SRAM power and the IR drop are estimates.

Caveats
-------

The SRAM view is abstract and typical only, so the following figures are
estimates: the SRAM timing in every model, which is the typical timing
derated by 10% at every corner; the setup and hold slack of every path that
starts or ends at an SRAM; the SRAMs' clock arrival; the SRAM power; and the
static IR drop of both rails. The kit has no layout for the
SRAM, so ``opn.gds`` holds ``fakeram7_256x34`` as an empty cell, which the
chip's GDS merge must fill or treat as a black box in DRC and LVS.

The block was timed flat, on its own, with the budgets above standing in for
the chip. The models reproduce it at the ports only, and they leave out the
bounds between ``clk`` and ``ctl_clk``, which lie inside the block. You should
also time the chip flat at least once, with ``opn.v`` and ``opn.spef`` (read
with ``read_spef -path`` for the block's instance), because an abstract can
hide hold misses across the boundary. The README gives the sign-off status of
the routed block that the views come from.
