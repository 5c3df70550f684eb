Operand network plan
====================

The operand network of one array moves 32-bit words between the eight
functional-unit clusters of that array and its station on the ring. Every move
is scheduled by the compiler. In each cycle nine command tables each read one
34-bit command word, and these words alone select a source for each output of
the crossbar, so nothing in the block arbitrates, stalls or interlocks. This is
the statically routed network of "Evaluation of the Raw Microprocessor"
(section 2), in which a route is given for each crossbar output in each cycle
and the transfers feed the consumers' operand paths directly.

A word presented on a result port reaches the operand port that the schedule
names three cycles later, whichever the pair of ports. The crossbar has 18
sources (16 results and the two 32-bit halves of the ring word) and 26
destinations (24 cluster lanes and the two ring insert lanes). With all 26
destinations busy, the block makes 26 word moves per cycle, which is 26 x 32
bit x 1.0 GHz = 832 Gb/s.

The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on a
stack that ends at M7. Ports, command words, control registers, schedule timing
and reset behaviour are specified in *Operand network interface*. Release 2.0
lays out the same block again for a part that runs at 1.2 GHz, as specified in
section "The 1.2 GHz grade (release 2.0)".

Units
-----

Each unit is one module. The cell counts are estimates until the first
synthesis counts them.

.. list-table::
   :header-rows: 1
   :widths: 18 20 46 16

   * - Unit
     - Module
     - Contents
     - Cells (est.)
   * - Result registers
     - ``opn_result_in``
     - R1: 16 x 33 flops at the result pins, data gated by the incoming valid
     - 700
   * - Crossbar
     - ``opn_xbar``
     - 26 lanes of 33 bits, one-hot AND-OR select of 18 sources, lane
       registers X, one-hot select registers SEL copied once per byte slice
     - 14,000
   * - Operand register file
     - ``opn_regfile`` (8)
     - ``RF_ENTRIES`` x 33 flops with one clock gate an entry, 2 writes,
       3 reads, write-to-read forwarding, operand select, operand registers O
     - 8 x 1,700
   * - Command table
     - ``opn_cmd_table`` (9)
     - Two ``opn_sram`` banks, copy of the slot counter, bank select, load
       write, command register CMD with parity check, field staging
     - 9 x 300
   * - Ring station
     - ``opn_ring_station``
     - Station register S, insert mux, extract registers E0 and E1, tag
       compare
     - 400
   * - Control port
     - ``opn_ctl``
     - Register port on ``ctl_clk``, request/acknowledge crossing to ``clk``,
       sticky flags and their synchronizers
     - 600
   * - Wrappers
     - ``opn_sram``, ``opn_clock_gate``, ``opn_sync``, ``opn_reset_sync``
     - ``fakeram7_256x34``, ICG cell, two-flop synchronizer, reset
       synchronizer
     -

Tables 0 to 7 serve clusters 0 to 7 and table 8 serves the ring station. The
units add up to about 32,000 cells before buffers, against the 51,000 of the
requirements. The first synthesis with ``RF_ENTRIES`` = 8, the largest size
allowed, counted 29,789 cells and 7,577 flops (the run record of the first
synthesis has the count by unit), and placement brought the design to about
33,600 cells with taps and buffers. The planned size is therefore corrected to
about 30,000 cells before layout, ``RF_ENTRIES`` stays at 8, and no logic is
added. The command words keep their 3-bit addresses, so a smaller file would
read its missing entries as invalid.

Pipeline
--------

A slot is read from its table two cycles before its results are taken, so
that the decoded selects are registered beside the lane muxes by the time the
words arrive. In the table below, *f* is the cycle in which a table's slot
counter addresses its active bank. Cycle *f* + 2 is the cycle *P* of
*Operand network interface*.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Data path
     - Command path
   * - *f*
     -
     - The slot counter addresses the active bank
   * - *f* + 1
     -
     - SRAM read data (218 ps), bank mux, parity check
   * - *f* + 2
     - Results on ``res_*`` and the ring word on ``ring_in_*``. R1 and E
       capture at the end
     - CMD holds the slot's word, and its lane codes are decoded
   * - *f* + 3
     - R1 and E drive the source bus. X captures at the end
     - One-hot SEL registers drive the lane muxes
   * - *f* + 4
     - X writes the register file and feeds the operand select. O captures,
       and S captures an insert from lanes 24 and 25
     - Register-file, operand and insert fields, staged one cycle behind SEL
   * - *f* + 5
     - Operands on ``opd_*``, insert on ``ring_out_*``
     -

``seq_start`` is registered once at the top (``seq_q``) and once more in each
table (``start_q``), so all nine slot counters restart in the same cycle. The
offsets that follow from this are the ones you see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 30 12 18

   * - From
     - To
     - Cycles
     - Registers
   * - ``seq_start`` high in cycle *t*
     - Slot 0 addressed
     - *t* + 3
     - ``seq_q``, ``start_q``, slot counter
   * - ``seq_start`` high in cycle *t*
     - Results of slot 0 taken
     - *t* + 5
     - CMD
   * - ``seq_start`` high in cycle *t*
     - Operands of slot 0 on ``opd_*``
     - *t* + 8
     -
   * - Result on ``res_*``
     - Operand on ``opd_*``
     - 3
     - R1, X, O
   * - Ring word on ``ring_in_*`` (extract)
     - Operand on ``opd_*``
     - 3
     - E, X, O
   * - Result on ``res_*`` (insert)
     - ``ring_out_*``
     - 3
     - R1, X, S
   * - Ring word on ``ring_in_*`` (pass-through)
     - ``ring_out_*``
     - 1
     - S

A path from a result to an operand holds the three registers R1, X and O and no
other, whatever the pair of ports, so the latency is fixed by construction and
no path may be retimed across them. The schedules rely on the three-cycle
operand latency and the one-cycle ring hop, and neither can be pipelined
further.

Each table keeps its own copy of the slot counter, which counts from 0 to 255
and wraps. All copies are reset by the same registered strobe, staged equally,
so they stay equal. The one-cycle stage from ``seq_q`` to the nine ``start_q``
registers gives the strobe a whole cycle to reach tables up to about 200 um
away.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Mode
     - Period
     - Use
   * - ``clk``
     - func
     - 1.0 ns
     - Core clock, all registers but the request side of the control port
   * - ``ctl_clk``
     - func
     - 10 ns
     - Control port, asynchronous to ``clk``
   * - ``clk``, ``ctl_clk``
     - shift
     - 10 ns
     - Scan shift with ``scan_en`` = ``test_mode`` = 1

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Each clock is
named after its port in both modes.

Clock gates are ICG cells behind ``opn_clock_gate``. Their test enable is tied
to ``scan_en``, so gated flops shift. Valid flops are not gated, so a valid
bit is rewritten in each cycle and cannot be held stale. Only the 32
data flops of a word sit behind a gate.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Registers
     - Gates
     - Enable
   * - R1 data
     - 16, one a result port
     - Valid of the incoming result
   * - X data
     - 26, one a lane
     - Valid of the word the lane captures
   * - E0 and E1 data
     - 2
     - Valid of the extracted word
   * - Register-file entry data
     - 64 (8 x ``RF_ENTRIES``)
     - A write to the entry
   * - SRAM bank clock
     - 18, inside ``opn_sram``
     - The bank's chip enable

That makes 126 gates. O, S, SEL, CMD, the slot counters and the control
registers are clocked in each cycle. An ``ICGx1`` driving the flops of one
word gives about 157 ps of clock slew, against the 60 ps that sign-off allows
on ASAP7, so each gate must have the drive strength, or the clock tree behind
it the buffers, to meet 60 ps.

No ASAP7 scan flop has an asynchronous reset, so all registers have a
synchronous reset. Each reset pin is taken into its own clock domain through
an ``opn_reset_sync``, two plain flops that assert and release the reset
synchronously. The ``clk`` half of the control port takes the control reset
from the ``ctl_clk`` half (section "Clock-domain crossing"). In test mode
each pin drives the reset of every register that it reaches directly.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Domain
     - Registers reset
   * - ``rst_n``
     - ``clk``
     - All core registers except the core half of the control crossing
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - The request side of the control port
   * - ``ctl_rst_n``, through the ``ctl_clk`` half
     - ``clk``
     - The core half of the control crossing (request synchronizer, staging
       register, read selection, response and acknowledge registers)

The core reset also holds the chip enables of all 18 SRAMs low, as
``test_mode`` does. What each reset alone does at the ports is specified in
*Operand network interface*.

Clock-domain crossing
---------------------

Control requests cross from ``ctl_clk`` into ``clk`` and back with a
four-phase request/acknowledge handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - Request level
     - to ``clk``
     - ``opn_sync``
   * - Write, address, write data
     - to ``clk``
     - Held stable in ``ctl_clk`` registers until the acknowledge returns,
       bounded by a maximum delay of 1000 ps
   * - Acknowledge level
     - to ``ctl_clk``
     - ``opn_sync``
   * - Read data, error
     - to ``ctl_clk``
     - Held stable in ``clk`` registers while the acknowledge level is high,
       bounded by a maximum delay of 1000 ps
   * - Status flags (11)
     - to ``ctl_clk``
     - ``opn_sync`` on each sticky flag, feeding ``ctl_irq``
   * - Reset request of the ``ctl_clk`` half
     - to ``clk``
     - ``opn_sync``, with no reset
   * - Reset of the core half
     - to ``ctl_clk``
     - ``opn_sync``, cleared by the control reset pin's synchronizer
   * - ``rst_n``
     - into ``clk``
     - ``opn_reset_sync``, bounded by a maximum delay of 1000 ps
   * - ``ctl_rst_n``
     - into ``ctl_clk``
     - ``opn_reset_sync``, bounded by a maximum delay of 1000 ps

The receiving side samples a held bus no earlier than two edges of its clock
after the qualifying level changes, so a bound of one core period on the bus
keeps it settled before it is used, with a margin of at least one core period.
On the return path the same bound is a tenth of the ``ctl_clk`` period in
functional mode. Hold checks on these paths are cut, because the bus is held
for several cycles around the edge that samples it. Each flag is a sticky
level that is only ever read as a level, so it crosses alone without a
qualifier.

The core half of the crossing is reset by the control reset and not by the
core reset, so a core reset can neither cut a response short nor leave a
request to run twice. It takes the control reset from the ``ctl_clk`` half
by a four-phase handshake of two levels. The ``ctl_clk`` half raises its
reset request at its first reset edge and holds it until the pin is released
and it has seen the core half in reset. It stays in reset itself until it has
seen the core half leave the reset. A request in flight keeps its level until
the core half is in reset. The two halves therefore share every control reset
that the ``ctl_clk`` half samples, the core half never sees a request or an
answer from before it, and the port takes no request while the core half is
in reset. The pin clears the ``ctl_clk`` half's view of the core half's
reset, so a view left over from an earlier reset cannot end the request.

A pulse that starts while the port is still leaving an earlier reset can
meet the request as it falls. The request is then low for one ``ctl_clk``
cycle before the new pulse raises it again, and the core half may leave its
reset for that gap and take it again two ``clk`` edges after the request
rises. The view of the core half is cleared while the pin's reset lasts, k
``ctl_clk`` edges, and first samples the core half at the edge after that.
It is therefore fresh when k - 1 ``ctl_clk`` cycles hold more than two
``clk`` cycles. A pulse of two ``ctl_clk`` cycles gives k = 2, which is
enough while ``clk`` runs more than twice as fast as ``ctl_clk`` (ten times
at the nominal clocks). Below a third of that frequency the pulse must also
hold three ``clk`` cycles more, and both clocks must run for the whole
reset. A pulse that meets no earlier reset keeps the request high from its
first edge, so any view of the core half in reset after the pin's release
is fresh, whatever the clocks do. The interface gives the rule (*Operand
network interface*, Resets). A four-phase request that waits for the core
half to be seen out of reset before it rises again would need no such rule,
but it would have to keep its view of the core half through the pin's
reset. Nothing in the loop of the request and its two synchronizers would
then be reset, and from an unknown start state a four-state simulation would
never settle it.

Clock tree
----------

Both trees are built from LVT buffers (BUFx4 to BUFx16f) with a skew bound of
30 ps. The SRAM clock pins hang behind their own clock gates, whose clock pins
are sinks of the register tree like those of every other gate, so the SRAMs
share the registers' insertion delay.

The nets above the leaf level, from the clock pin to the last buffer before a
register, clock gate or SRAM, get the non-default rule ``CLOCK_TRUNK``. Leaf
nets keep the default rule, because they end on cell pins in dense rows where
extra spacing costs pin access.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layers
     - Width
     - Spacing
     - Reason
   * - M1 to M3
     - Default
     - Default
     - Only the vias down to the buffer pins
   * - M4, M5
     - 0.024 um (default)
     - 0.048 um (double)
     - Trunks beside source-bus and lane bits
   * - M6, M7
     - 0.032 um (default)
     - 0.064 um (double)
     - Trunks beside source-bus and lane bits

In the signed-off layout the rule covers 37 trunk nets with 1,638 um of wire.
The longest two, near the root of the core tree, carry about 200 um each and run
across the crossbar band, beside bits of the source bus and the lane words
that can all switch in the same cycle. At the default spacing about half of a
wire's capacitance is to its neighbours, so a bus edge moves the trunk's
arrival by a share of that. Double spacing leaves one free track on each side
and cuts the coupling to the nearest aggressors by about half, for two tracks
of each layer along the trunk instead of one.

Width stays at the default. A 100 um branch on M5 (19.3 ohm and 0.17 fF a
micron) has an Elmore delay of about 16 ps, so a double width would gain at
most about 8 ps of slew on the longest branches, while the clock slew at the
registers is 41 ps at the slow corner against the 60 ps limit. A wider wire
would also leave the 48 nm and 64 nm track grids, and the router would then
have to block a third track.

Spare cells
-----------

A block of this kind gets its late functional fixes by metal only, so 48
groups of spare cells are placed with the logic. Each group holds the cells
that the likely fixes need: a changed select or enable, an extra term in a
decode, a parity fix, a buffer for a longer wire, and one register.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 2
     - Inversions, and the select of a multiplexer
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Gating and decode terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Two-term and-or logic
   * - ``AO22x1``
     - 1
     - A two-input multiplexer with a spare inverter, since the library has no
       multiplexer cell
   * - ``XOR2x1``
     - 1
     - Parity and compare fixes
   * - ``BUFx4``
     - 1
     - A buffer for a rewired net
   * - ``SDFHx1``
     - 1
     - A scan-capable register
   * - ``TIELOx1``
     - 1
     - Ties every input of the group low

The groups stand on a grid of 8 columns by 6 rows, 22.3 um by 22.9 um apart,
so that no logic lies more than about 23 um (Manhattan) from a group. A fix
wire of that length on M3 or M4 adds about 5 fF and 10 ps to 20 ps at the
slow corner, which the setup slack of the layout covers. A grid point that
falls on an SRAM or its keep-out moves to the nearer free side. The grid
covers the cluster columns, the crossbar band, the ring strip and the control
block. The placement names the unit whose cells lie nearest to each group:
29 groups lie beside register files, 8 in the crossbar band, 6 beside the
table channels, 2 in the control block, 2 beside the result registers and 1
beside the ring station. The 48 groups hold 624 cells and ties of 75.6 um2,
1.6% of the netlist's cell area and 0.3% of the core.

The groups are added after the scan chains are stitched, so their flops join
no chain, and each group's tie cell holds all its inputs low. Outputs are
left open. The flops take their clock from ``clk``, or from ``ctl_clk`` in the
control block, so that a metal fix can use them without a new clock wire and
the clock tree balances them with the other registers. The gates and the tie
cells are kept from the repairs by a don't-touch, while the flops stay free,
since the tree builder must reach their clock pins. A metal-only change finds
them by their names (``spare_<row>_<column>_<kind>_<index>``).

ECO stages
----------

The flow's last layout stage before fill, ``5_3_eco``, is a timing ECO on the
routed database. It extracts the wires and times both corners. Where setup,
hold, slew or capacitance miss, it locks the routed cells, repairs with an
incremental global route open, so that only new and resized cells move, takes
the wires off each net whose pins changed or moved, and routes those nets
alone. A closed layout passes on unchanged, and the stage says so in its log.

Metal-only ECOs
~~~~~~~~~~~~~~~

Once the block is signed off, a change of logic is made without moving a
cell, on the spare cells described above.

The frozen RTL and flow scripts are never edited, so make still rebuilds
``build/flow``. A change is kept as a patch in ``eco/NAME/`` (``rtl.patch``,
and ``tb.patch`` when the tests change), and ``make eco ECO=NAME`` then runs
these steps in ``build/eco/NAME``:

1. The patches are applied to a copy of ``rtl/`` and ``tb/``, and the copy is
   synthesized with the project's synthesis script.
2. The new netlist and the netlist of ``build/flow/final.odb`` are simulated
   on the same random values of ports, register outputs and SRAM outputs.
   Each register input, SRAM input, clock gate enable or output port whose
   value differs is a changed point. Registers and ports match by name.
3. Where the change moves a frozen signal at a few gate pins, as a new term
   on an input or a synchronizer output does, the flow first looks for pins
   to rewire rather than rebuild every register behind them. It takes the
   gate pins on the frozen nets that the new registers read, and lets each
   take its net OR (AND) one new register's output of the same clock, in
   either polarity. Pins whose fan-out reaches the same points are tried
   together, one pin or two neighbouring pins (the two gates of a
   multiplexer) at a time, by descent on the number of differing pattern
   bits at those points. A set is kept only if it makes every changed point
   it reaches equal and breaks none, and each rewire that the rest makes
   needless is dropped.
4. The new logic of each point left is traced back until a net has the
   value of a frozen net, or its complement. Gates match by value, and of equal frozen
   nets the one driven nearest the point is taken. A pin whose new value only
   adds cases to its old one (or only removes some) may instead be built as
   its old net OR (AND) one smaller term, whichever needs fewer gates.
5. The cone is mapped by synthesis with every cell barred but the spare gate
   kinds.
6. Each gate takes the nearest free spare of its kind within 60 um of the
   places it connects to (a change may set a longer reach in
   ``eco/NAME/settings.mk``), and each new register a spare flop on its
   clock.
   The changed pins are moved to their new nets, the touched nets lose their
   wires, and the router routes them again (incremental global route, then
   detailed route) around the other wires, which it may move to make way.
7. The layout, netlist, SPEF and GDS are written with the list of spares
   used, and the ECO netlist is proved equal to the patched RTL.

Each ECO has its own sign-off configuration, ``eco/NAME/opn.toml``. It
includes the block's limits file, so the targets are the same, and its
``[frozen]`` table takes ``build/flow/final.def`` as the start and holds
placement, base layers, clock tree, pins, pin order, outline and ports. The
logic is not held, since a functional ECO changes it, and ``files.synth`` is
the netlist of the patched RTL. Its own goals allow no added or moved cell
and bound the rerouted nets (40 for the trial, 80 for the scan exit change).
An ECO may add constraints of its own in ``eco/NAME/opn_eco.sdc``, which its
configuration reads after ``flow/opn.sdc``, and ``make eco-views ECO=NAME``
writes its hand-off views with the block's view scripts.

The flow stops before any edit, with a message, when a cell of the patch finds
no free spare of its kind within reach, when a new register is behind a clock
gate or needs a pin that the spare flop lacks, and when the change adds a port
or needs a constant 1. Clock pins are not compared, so a change of clocking is
found by the equivalence proof and not mended.

Release 1.1: the scan exit change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0 with the scan exit change
(``eco/scan_exit/rtl.patch``), which lets test mode end in the same step as
both resets are asserted (*Operand network interface*, Test mode). In
release 1.0 the synchronizers hold shifted values when ``test_mode`` falls,
so for up to three edges the resets do not act, the shifted access registers
enable the SRAMs, and the shifted port registers show ``ctl_ack``.

Release 1.1 is not built as a layout. As a metal-only change, the scan exit
change does not map onto the spare cells of the 1.0 layout. Its patch needs
99 to 3,100 gates, depending on its form, 12 or more of them find no spare
within reach, and the one mapping that routed missed the 1 ns period by
225 ps. Releases 2.0 and 3.0 lay out its RTL anew, and release 2.0, which
keeps the 1.0 outline and pins, takes its place where a part needs the 1.0
outline with the rules of 1.1. The ECO flow and the change's ECO files stay
in the tree, outside the release build and CI, and last ran at commit
afbdba3.

The synchronizers of the core reset (``clk``) and of the control reset
(``ctl_clk``) each gain two registers with no reset and no enable:

- ``held`` = ``test_mode`` or (``held`` and first stage high and not
  (``after`` and second stage high and pin high)). The multiplexer that picks
  the pin or the synchronizer selects the pin while ``test_mode`` or
  ``held`` is 1. ``held`` ends at the edge where the first stage holds the
  reset, which the second stage takes at that edge, so both inputs of the
  multiplexer give the reset and the reset acts without a gap. With the pin
  high it ends at the second edge after ``test_mode`` falls, where both
  stages hold the pin's value.
- ``after`` = ``held`` and not ``test_mode``: test mode ended at the last
  edge while held.

The ``clk`` half of the port takes the reset request of the ``ctl_clk``
half through a plain two-flop synchronizer (section "Clock-domain
crossing") and holds no test mode. The pin reaches the ``clk`` half directly
in test mode only. Shift can leave the request low until the first
``ctl_clk`` edge after test mode raises it, so in the exit in one step the
``clk`` half may leave its reset for up to one ``ctl_clk`` cycle and three
``clk`` cycles. The core reset, asserted in the same step, keeps it from
carrying out a request or reaching a table in that time.

The SRAM hold term is the held test mode of the core synchronizer or the
core reset, so it stays high while one hands over to the other. The control
port keeps ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` at 0 while the control
reset acts and (``held`` and not ``test_mode``) or ``after`` of the
control synchronizer is 1. In functional operation, after the first reset,
``held`` and ``after`` are 0 and the block behaves as release 1.0.

Timing of the new registers. ``test_mode`` is a case-analysis constant in
both modes, but no constant passes a register, so a tool would time the new
registers as data unless told their value:

- Functional mode (``test_mode`` 0): ``held`` and ``after`` are 0 from the
  fifth and sixth edge after test mode ends, whatever the reset pins do and
  whatever state they start in (``make check-held-proof``). The change's
  constraints (``eco/scan_exit/opn_eco.sdc``) state that by case analysis 1
  on their inverted outputs, as they state ``test_mode`` 0. So the resets
  come through their synchronizers as in 1.0, sign-off's crossing search
  finds the same structure, and the new registers' paths carry constants.
  Timed as data instead on the 1.1 layout of commit afbdba3
  (``make eco-report``), ``held`` reached every register behind the core
  reset with 254 ps of setup to spare at 1 ns and the SRAM enables with
  417 ps, and the control reset pin reached the three outputs through the
  gates in about 0.6 ns of the 6 ns that the host gives it. The transitions
  that do happen, at the end of test mode, change neither the resets nor the
  SRAM hold (see below), so the case analysis hides no functional timing of
  the exit.
- Shift mode (``test_mode`` 1): every multiplexer select and the SRAM hold
  are 1 through the OR with ``test_mode``, ``held`` takes 1 and ``after``
  0, so the new paths carry constants and nothing new is timed.

The case analysis is one exception more than in 1.0. The change's last
sign-off, on the 1.1 layout of commit afbdba3, counted 15 exceptions over
546 endpoints.

Why ``held`` needs no synchronizer: it samples the fall of ``test_mode``
only when its first stage already holds the reset (else its next value is 1
whatever ``test_mode`` does). At that edge the second stage takes the reset
too, so both multiplexer inputs give the reset, and the SRAM hold is 1 by
the core reset. Whichever way ``held`` resolves, the reset and the hold do
not change. ``after`` samples the fall as well, but it only widens the
output hold, which (``held`` and not ``test_mode``) already covers at that
edge. A false acknowledge would need ``test_mode`` to fall inside the
setup and hold window of a ``ctl_clk`` edge while the shifted first stage
holds the reset and both new registers resolve to 0; zero-delay simulation
cannot show such window effects, and the plan lists this as a residual
risk.

Scan. The four new registers stand in no scan chain, and in test mode the
OR with ``test_mode`` masks ``held`` and ``after`` at every multiplexer, hold
term and output gate. So scan capture tests neither the new registers nor
the inputs of the gates that they drive, and their stuck-at faults are
untested by scan. They are covered by function instead. The scan exit sweep
of each routed netlist of releases 2.0 and 3.0 (``make scan-exit-sweep``)
drives every new register through its fall in every seed, the four-state
reset simulation resolves them from X, the bench runs ``test_mode`` and
``control_reset`` on the patched RTL, and each netlist is proved equal to
the patched RTL.

Scan
----

All flops are scan flops, in 16 chains.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``clk``
     - All core flops, balanced in length
   * - 15
     - ``ctl_clk``
     - The control port's ``ctl_clk`` flops

No chain crosses a clock domain, and no chain ends on the first stage of a
synchronizer. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1, and ``scan_in``, ``scan_out`` and ``scan_en`` have 40% of
the period as their budget. ``scan_en`` needs a buffer tree, since it reaches
all flops and clock gates. Placement puts a buffer between each of ``rst_n``,
``ctl_rst_n`` and ``scan_en`` and every other load, and keeps the three pin
nets out of the repairs. ``SDFHx1`` has only a QN output, so a chain inverts
between cells, and the scan shift simulation accounts for it. The flops are
swapped to scan flops after the floorplan and stitched by location after the
first global placement.

The SRAMs keep their chip enables low while ``test_mode`` is high, so shift
leaves the table contents as they were. Shift also leaves arbitrary values in
the reset synchronizers and in both halves of the control port, so test mode
is left under both resets. ``scan_en`` falls first, both resets are asserted
and act directly while ``test_mode`` is still 1, ``test_mode`` falls while
they are held, and the resets are then released through their synchronizers.
The order is specified in *Operand network interface* (section "Test mode")
and checked by the scan shift simulation.

Floorplan
---------

The outline is a rectangle of 1.3:1 (width to height) at 47% starting
utilization, counted as the standard cells of the netlist that enters the
floorplan plus the macros, over the core area. The first outline is sized from
about 5,000 um2 of cells (51,000 cells at about 0.1 um2 each) and 6,751 um2 of
SRAM (18 x 8.93 um x 42 um). Over 0.47 these give a core of about 25,000 um2,
which at 1.3:1 is about 180 um wide and 139 um high. The flow recomputes the
outline from the netlist that enters the floorplan. The first synthesis gave
4,744 um2 of cells, so the core is 178.3 um x 137.2 um, and the four columns
are 37.86 um wide with an east strip of 26.86 um.

This outline was frozen with the RTL. With a margin of 20 sites and 4 rows
around the core, the die is 180.468 um x 139.320 um, or 25,142.8 um2. The
floorplan script still derives the core from the netlist, and it stops when
the result differs from the frozen outline, so a change after the freeze goes
in as an ECO on the frozen layout. The spare cells are placed inside the
outline after the first placement and are not counted in the 47%. With them
the utilization is 47.3%.

The widths inside the core are set by the tables. A facing pair of banks takes
2 x 8.93 um + 7 um = 24.9 um, and a cluster column holds its pair, its register
file (about 10 um) and 3.6 um of halos, for 38.5 um. Four columns take 154 um,
and the remaining 26 um form an east strip for the ring pair and the station.

::

                     north pins: clusters 0 to 3
     +---------------------------------------------------+----------+
     | IO band: R1 and O under each cluster's pins       |          |
     +------------+------------+------------+------------+----------+
     | T0 pair    | T1 pair    | T2 pair    | T3 pair    | ring     |
     | RF0        | RF1        | RF2        | RF3        | pair     |
     +------------+------------+------------+------------+----------+
     | ctl  lane muxes, X and SEL of clusters 0 to 3     | S, E0,   |
     | block                                             | E1,      |
  W  |      source bus, 18 x 33 bits, along the width    | lanes    |  E
     |                                                   | 24, 25   |
     |      lane muxes, X and SEL of clusters 4 to 7     |          |
     +------------+------------+------------+------------+----------+
     | T4 pair    | T5 pair    | T6 pair    | T7 pair    |          |
     | RF4        | RF5        | RF6        | RF7        |          |
     +------------+------------+------------+------------+----------+
     | IO band: R1 and O under each cluster's pins       |          |
     +---------------------------------------------------+----------+
                     south pins: clusters 4 to 7
      <-- 38.5 --> <-- 38.5 --> <-- 38.5 --> <-- 38.5 --> <- 26 --->

Each cluster owns a column. Its pins sit on its span of the north or south
edge, its R1 and O registers just inside them, its table pair and register file
in the table band, and its three lane muxes in the crossbar band at the center.
The south half mirrors the north. Results travel down their column to the
source bus, along it to all lane muxes, and the lane words travel back up to
the register file and O.

Macros are placed in N or FN orientation only, on the placement grid, and are
not rotated. The SRAM's pins are all on its left edge on M4, so each pair is an
FN bank on the left and an N bank on the right, with their pin edges facing
across a channel of about 7 um. The channel holds the bank mux, CMD, the load
write and the hold buffers that the SRAM inputs need. The ring pair stands in
the east strip above the station. S, E0, E1 and lanes 24 and 25 sit at the east
edge beside the ring pins, which are kept to the middle of that edge. The
control block sits at the west edge beside its pins, and the load path to the
tables runs as a staged core-domain bus.

.. list-table::
   :header-rows: 1
   :widths: 12 60 12

   * - Edge
     - Ports
     - Pins
   * - North
     - ``res_c<C>_*`` and ``opd_c<C>_*`` of clusters 0 to 3, each over its
       column
     - 660
   * - South
     - The same for clusters 4 to 7
     - 660
   * - East
     - ``ring_in_*`` and ``ring_out_*``, in the middle of the edge
     - 144
   * - West
     - ``ctl_*``, ``seq_start``, clocks, resets, ``scan_*``, ``test_mode``
     - 120

The crossbar is arranged by bit. Each lane mux bit sits under the 18 source
tracks of its bit, and a column's three lanes are stacked rather than placed
side by side. Only the results coming down and the lane words going back up
then cross the edge of the bus strip.

Over the SRAMs, which obstruct M1 to M4, only M5 to M7 are free for routing.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Grid
   * - M1, M2
     - Rails along the rows
   * - M5
     - Mesh straps, and straps across each SRAM to its M4 supply pins
   * - M6
     - Mesh straps
   * - M7
     - Straps that form the block's ``VDD`` and ``VSS`` pins, where the chip's
       feed lands

The static IR drop is limited to 3% per rail, 21 mV at the typical 0.7 V.
Because the block is flat, the whole 3% belongs to this grid. The SRAM's
view gives 1.345 pJ for each clock edge and 0.129 mW of leakage, and sign-off
adds the 2.0 mW per SRAM of the requirements on top of that.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Bank
     - Power
     - Total
   * - Clocked (running)
     - 2 x 1.345 pJ x 1 GHz + 0.129 mW + 2.0 mW
     - 4.8 mW
   * - Idle, clock gated
     - 0.129 mW + 2.0 mW
     - 2.1 mW

With every table running, nine banks are clocked and nine idle, so the SRAMs
draw 9 x 4.8 mW + 9 x 2.1 mW, about 62 mW or 89 mA per rail at 0.7 V. The strap
pitch and width are set from these figures, which are stricter than the 2.0 mW
of the requirements alone. They are estimates, because the SRAM view is
abstract. The share of routing tracks that the grid takes on each layer from M1
to M7 is recorded next to the drop that the grid gives.

Metal stack
-----------

The product drops M8 and M9. The set-up script derives the technology from the
installed kit by removing those two layers and the vias to them, and changes
nothing else, so the kit's DRC and LVS decks apply unchanged. Signals route on
M2 to M7, which they share with the grid, and no shape or via lies above M7 in
the GDS.

Timing budgets
--------------

Timing is signed off at all corners with 5% OCV on cells and nets and a 10%
derate on the SRAMs, whose single view counts as typical. The block is flat,
so there is no timing across a hierarchy to check. Minimum input and output
delays are 0 ns against the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Outside
     - Inside
     - Inside holds
   * - ``res_*``, ``seq_start``
     - 400 ps input
     - 600 ps
     - Input buffer, hold buffers, R1 or ``seq_q`` setup
   * - ``opd_*``
     - 450 ps output
     - 550 ps
     - O clock to output, output buffer into 5 fF
   * - ``ring_in_*``
     - 650 ps input
     - 350 ps
     - See below
   * - ``ring_out_*``
     - 650 ps output
     - 350 ps
     - See below
   * - ``ctl_*``
     - 4 ns input and output
     - 6 ns
     - Against ``ctl_clk``
   * - ``scan_*``
     - 40% of the period
     - 60%
     - In both modes

The neighbouring stations use most of the cycle, so the ring leaves 350 ps on
each side of S. After 30 ps of uncertainty and 25 ps of setup, the input side
has 295 ps, or about 280 ps of nominal delay after OCV, for the input buffer,
the wire and either the insert mux into S or the tag compare into the valid
flops of E0 and E1. The output side has 320 ps after uncertainty, or about
305 ps after OCV, of which S's clock to output takes 50 ps and the output
buffer into 10 fF with its wire the rest. This is what pins S and E to the
east edge beside the ring pins.

The internal paths at the slow corner, in ps:

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 10 10

   * - Path
     - Delays
     - Sum
     - With OCV
     - Slack
   * - R1 to X
     - Clock to output 50, wire of 250 um 150, 18:1 AND-OR 120, setup 25,
       uncertainty 30
     - 375
     - 391
     - 609
   * - X to O
     - Clock to output 50, forwarding compare and mux 150, operand select 60,
       wire of 60 um 40, setup 25, uncertainty 30
     - 355
     - 370
     - 630
   * - SRAM to CMD
     - SRAM clock to output 218 (240 with the 10% derate), bank mux 30,
       parity tree 150, setup 25, uncertainty 30
     - 453
     - 484
     - 516

The longest R1 to X path runs about 60 um down a column, 180 um along the
source bus and 10 um into a lane mux. E to X is no longer. OCV is taken on
cell and wire delay only, and the SRAM derate on the SRAM alone. The slack
covers clock skew across the block and the SRAM's real slow-corner delay, which
its typical view does not give.

The first placed netlist must meet setup at the slow corner within 5% of the
period (worst slack of -50 ps or better), with scan flops, clock gates, OCV and
uncertainty in. Hold is the larger risk. All input ports, all SRAM inputs
(50 ps hold) and all shift paths need repair at the fast corner, so hold is
planned from the first placement.

Timing exceptions
-----------------

Each exception covers only the paths that its reason names. ``make
exception-report`` counts the distinct endpoints that each exception
selects. The counts below come from that report on the layout of release
1.0 with the control reset handshake (``runs/control_reset.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 42

   * - Mode
     - Exception
     - Endpoints
     - Reason
   * - func
     - Case analysis 0 on ``scan_en`` and ``test_mode``
     - (mode)
     - Functional operation: scan muxes pass data, resets pass their
       synchronizers
   * - func
     - Maximum delay 1000 ps and no hold from ``rst_n``
     - 2
     - Asynchronous pin into the first stages of its synchronizers
   * - func
     - Maximum delay 1000 ps and no hold from ``ctl_rst_n``
     - 2
     - Asynchronous pin into the first stage of its synchronizer in
       ``ctl_clk``
   * - both
     - Maximum delay of one core period (1,000 ps in func, 10,000 ps in
       shift) and no hold from ``ctl_clk`` to ``clk``
     - 87 (func), 87 (shift)
     - Request level, held request bus and reset request, see the crossing
   * - both
     - Maximum delay of one core period (1,000 ps in func, 10,000 ps in
       shift) and no hold from ``clk`` to ``ctl_clk``
     - 46 (func), 146 (shift)
     - Acknowledge level, held response, flags and reset of the core half,
       see the crossing. In shift also ``scan_en`` into the ``ctl_clk``
       registers, whose budget counts from ``clk``
   * - shift
     - Case analysis 1 on ``test_mode``
     - (mode)
     - Scan shift: reset pins bypass the synchronizers
   * - shift
     - Case analysis 1 on ``rst_n`` and ``ctl_rst_n``
     - (mode)
     - The test protocol holds both resets inactive through shift
   * - func, releases 2.0 and 3.0
     - Case analysis 1 on the inverted outputs of the four registers that
       hold test mode (``eco/scan_exit/opn_eco.sdc``)
     - (mode)
     - They are 0 in functional operation from the fifth edge after test
       mode (``make check-held-proof``)

Of 16,998 timed endpoints in functional mode, 137 lie under a path
exception, and of 24,665 in shift mode, 233. In shift mode both resets are held inactive, as the test
protocol of *Operand network interface* (Test mode) requires, so their paths
past the synchronizers to the register reset inputs carry no transition and
are not timed. ``scan_en`` is left free in shift, so its paths to every scan
flop and clock gate are timed at the 10 ns shift period against its 4 ns
budget. Its paths into the ``ctl_clk`` registers count from ``clk`` and take
the crossing bound.

Sign-off's own count, which takes setup and hold ends apart, is in the
release's row of ``runs/signoff.csv``.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Quantity
     - Derivation
     - Value
   * - Throughput
     - 26 moves x 32 bit x 1.0 GHz
     - 832 Gb/s
   * - Core
     - (5,000 + 6,751) um2 / 0.47, at 1.3:1
     - 180 x 139 um
   * - Table pair
     - 2 x 8.93 um + 7 um channel
     - 24.9 um
   * - Cluster column
     - 24.9 um pair + 10 um register file + 3.6 um halos
     - 38.5 um
   * - East strip
     - 180 um - 4 x 38.5 um, for the 24.9 um ring pair
     - 26 um
   * - Height left to logic
     - 139 um - 2 x 42 um of table bands, for two IO bands and the crossbar
     - 55 um
   * - Pins over a column
     - 2 x 33 in + 3 x 33 out, against 802 M5 tracks in 38.5 um
     - 165, one track in 5
   * - Ring pins
     - 72 in + 72 out on every second 48 nm M4 track
     - 13.8 um of the east edge
   * - Source bus
     - 18 x 33 wires on M4 and M6 (20.8 + 15.6 tracks a um), before the grid
     - 16.3 um of height
   * - Wires across the bus strip edge
     - Stacked lanes, per half: 8 results x 33 down + 12 lanes x 33 up.
       Lanes side by side: about 7,400, which is 94% of the vertical tracks
       that the grid leaves
     - 660
   * - Clock gates
     - 16 R1 + 26 X + 2 E + 8 x 8 entries + 18 SRAMs
     - 126
   * - SRAM power per rail
     - (9 x 4.8 + 9 x 2.1) mW / 0.7 V
     - 89 mA
   * - IR budget
     - 3% x 0.7 V on each of ``VDD`` and ``VSS``
     - 21 mV

The columns fill the whole 180 um width, so they fit only while the standard
cells take at least about 4,970 um2 (180 um x 138.5 um x 0.47 - 6,751 um2). A
netlist with fewer cells gives a narrower core at 47%, in which the columns no
longer fit, and the floorplan must then be revised and reviewed again.

Risks
-----

The crossbar's source bus and lane wires compete with the grid on M5 to M7,
and over the SRAMs nothing lower is free, so congestion will fight both timing
and IR drop. It is judged at global route from the first layout onward.

The command words fan out to the select lines of 26 muxes of 33 bits in each
cycle. This is answered by registered one-hot select copies beside the muxes,
one per byte slice, which synthesis must keep and not merge.

The ring's 350 ps windows pin S and E to the east edge, while lanes 24 and 25
must still receive words from all columns across the whole width.

The 18 SRAMs are spread over the core, which widens clock arrival and adds hold
buffers, on top of the hold repair that the input ports need.

The SRAM view is abstract and typical only, so the SRAM timing and the power
and IR figures that rest on it are estimates.

The cell count of the units lies well below the requirements' 51,000, and the
outline rests on that figure, as noted above.

The 1.2 GHz grade (release 2.0)
-------------------------------

Release 2.0 is a second layout of the block for a faster part, in which the
array, its clusters and the ring run at 1.2 GHz. It takes the RTL of release
1.1 (the frozen RTL with the scan exit change ``eco/scan_exit/rtl.patch``),
synthesizes it afresh for the shorter cycle and places it in the outline of
release 1.0, so that its abstract can take the place of the 1.0 abstract in
the chip. The grade has its own locked limits (``signoff/opn_1200.limits.toml``)
and its own sign-off configuration (``signoff/opn_1200.toml``). Level,
clocks, modes and port names stay as they are.

You build the grade by adding ``GRADE=1200`` to a make target of the flow,
for example ``make final gds GRADE=1200``. It then works in
``build/grade_1200``, with the patched sources in ``build/grade_1200/src``
and the layout stages in ``build/grade_1200/flow`` under the same file names
as in ``build/flow``. Its settings are in ``flow/grade_1200.tcl`` and its
constraints in ``flow/opn_1200.sdc``, and every figure that differs between
the grades is taken from the grade's own settings, so the 1.0 build stays
byte for byte as it was.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

The core clock has a period of 833 ps, the 1.2 GHz of the part as the limits
give it (0.833 ns). Uncertainty stays at 30 ps for setup and 8 ps for hold.
``ctl_clk`` and scan shift keep their 10 ns. With all 26 destinations busy,
the block makes 26 x 32 bit / 0.833 ns = 998.8 Gb/s, against the goal of
998.4 Gb/s.

The clusters and the sequencer move to the same clock as the block, so the
result, strobe and operand ports keep the share of the cycle that their 1.0
budgets give them. The ring ports do not, as derived below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 16 12 18

   * - Ports
     - Share
     - 1.0 outside
     - 2.0 outside
     - 2.0 inside
     - Inside holds
   * - ``res_*``, ``seq_start``
     - 40%
     - 400 ps
     - 333.2 ps
     - 499.8 ps
     - Input buffer, hold buffers, R1 or ``seq_q`` setup
   * - ``opd_*``
     - 45%
     - 450 ps
     - 374.9 ps
     - 458.1 ps
     - O clock to output, output buffer into 5 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 68% (65% in 1.0)
     - 650 ps
     - 566.5 ps
     - 266.5 ps
     - See below
   * - ``ctl_*``
     - 4 ns
     - 4 ns
     - 4 ns
     - 6 ns
     - Against ``ctl_clk``
   * - ``scan_*``, func
     - 40%
     - 400 ps, 4 ns
     - 333.2 ps, 4 ns
     - 60%
     - On ``clk`` (chains 0 to 14) and ``ctl_clk`` (chain 15)
   * - Every port, shift
     - 40% of 10 ns
     - 4 ns
     - 4 ns
     - 6 ns
     - Both clocks at 10 ns

45% of 833 ps is 374.85 ps. The constraints set 374.9 ps, which leaves the
block 0.05 ps less than the limit gives and so errs on the safe side.

Ring link
~~~~~~~~~

In release 1.0 each ring port has 650 ps outside the block. Of these, the
neighbouring station takes 350 ps beside its own station register, which
leaves 300 ps for the link between the two arrays. That link lies in the
chip, and its delay does not shrink with the clock. A hop from one
station register to the next must still fit in one cycle, so at 833 ps the
two stations share 833 - 300 = 533 ps, or 266.5 ps on each side of the
station register. Each ring port then has 300 + 266.5 = 566.5 ps outside.
The limits give this as 68% of the cycle (566.4 ps), and the constraints set
the 566.5 ps that the link gives, which errs on the safe side by 0.06 ps. Budgets that kept the 65% of release 1.0
would give 291.5 ps on each side and only 250 ps to the link, so both
stations would sign off while the hop between them missed by 50 ps.

Inside the 266.5 ps, the input side keeps 211.5 ps after 30 ps of
uncertainty and 25 ps of setup, or about 200 ps of nominal delay after OCV,
for the input buffer, the wire and the tag compare into the valid flops of E0
and E1, or the insert mux into S. The output side keeps 236.5 ps after
uncertainty, or about 225 ps after OCV, of which S's clock to output takes
50 ps and the output buffer into 10 fF with its wire about 175 ps. In release
1.0 as signed off at commit afbdba3, sign-off found the worst ring path, ``ring_in_tag[0]`` through the tag
compare to ``u_ring.ext_valid_q``, 97.4 ps inside its 350 ps, so it took
252.6 ps with uncertainty. At the same delay it keeps about +14 ps in the
grade. S and E therefore stay at the east edge beside the ring pins.

Margins at 833 ps
~~~~~~~~~~~~~~~~~

The internal budgets of section "Timing budgets" at the grade's period, in
ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Path
     - With OCV
     - Slack at 1,000 ps
     - Slack at 833 ps
   * - R1 to X
     - 391
     - 609
     - 442
   * - X to O
     - 370
     - 630
     - 463
   * - SRAM to CMD
     - 484
     - 516
     - 349

The 1.0 layout came out tighter than these budgets on some paths. With the
delays that release 1.0 showed, and the cycle 167 ps shorter (the ring windows
83.5 ps shorter), the classes below are the ones that the grade's closure
must watch. The figures of the last column are scaled, not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path class
     - Release 1.0 (afbdba3)
     - At the same delay at 833 ps
   * - Ring tag compare into ``u_ring.ext_valid_q``
     - +97.4 ps at sign-off
     - about +14 ps
   * - Ring table's command register, behind the bank select and the
       parity tree
     - +190 ps at the first placement (ideal clocks)
     - about +23 ps
   * - ``ring_out_*`` ports
     - +190 ps at the first placement
     - about +107 ps
   * - R1 to X, X to O
     - +446 ps and +454 ps at the first placement
     - about +279 ps and +287 ps
   * - Port registers against the mean clock arrival
     - Port skew 15.3 ps, and the R1 register of the worst hold path about
       35 ps after the mean, against 50 ps
     - The same, against 41.7 ps

Port registers must sit within 5% of the cycle of the mean clock arrival,
which is 41.7 ps in the grade. The R1 registers behind their clock gates are
the ones closest to that bar.

Crossing and reset bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bound of one core period in section "Clock-domain crossing" and section
"Timing exceptions" is 833 ps in the grade's functional mode, in place of
1,000 ps. It covers the held bus, the request level and the reset request
from ``ctl_clk`` to ``clk``, the response, the acknowledge level, the flags
and the core half's reset from ``clk`` to ``ctl_clk``, and the wire from
``rst_n`` and ``ctl_rst_n`` to the first stages of their synchronizers.
The receiving side still samples a held bus no earlier than two edges of its
clock after the qualifying level changes, so the bound keeps the bus settled
with a margin of at least one core period. On the return path the bound is
8.3% of the ``ctl_clk`` period. ``rst_n`` must be held low for two ``clk``
cycles, 1.67 ns.

Synthesis reads two constraints more in the grade (``flow/held_rtl.sdc``).
It sees the four registers that hold test mode before mapping, under their RTL
names, and holds them at 0 in functional mode. Synthesis does not carry a case
value through logic, so it would time ``ctl_rst_n`` through the term that
quiets ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` after test mode, and the pin's
bound of one core period would miss the outputs' 4 ns budget by about 3 ns.
That file therefore cuts the paths from ``ctl_rst_n`` to those three outputs.
The constraints of the layout and of sign-off have no such cut. There the
timer carries the case analysis on the netlist's registers through the
logic.

Outline
~~~~~~~

The grade keeps the core of release 1.0, 178.308 um x 137.160 um, and its die
of 180.468 um x 139.320 um (25,142.8 um2), as fixed figures in its settings,
so that it takes the same place in the chip. For release 1.0 the floorplan
script derives the core from the netlist at 47% and 1.3:1. That core stays
the same only while the cell area lies between about 4,721 um2 and
4,766 um2, within 0.5% of the frozen netlist's 4,744 um2. One row more gives
a core of 178.686 um x 137.430 um and a die of 25,244 um2, over the goal of
25,200 um2, and a synthesis at a shorter period can easily move the area by
that much.

The grade's starting utilization, its synthesized cells and the SRAMs over
the fixed core, is written by the floorplan step and held by the floorplan
check to its window of 47% +-1%. With 6,751.1 um2 of SRAMs in a core of
24,456.7 um2, the window admits between about 4,499 um2 and 4,988 um2 of
cells, about 5% either side of release 1.0. The first synthesis at 0.833 ns
counted 29,904 cells and 7,583 registers (release 1.0 has 29,789 and 7,577,
and the six more are the registers that hold test mode), with 4,750.9 um2 of
cells, which is 47.0%. Timing is closed after placement, by sizing and Vt,
and not by a synthesis that adds area.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - In release 2.0
   * - RTL
     - The RTL of release 1.1, synthesized afresh at 0.833 ns. No pipeline
       change.
   * - Latencies
     - Counted in cycles, so unchanged: three cycles from a result to an
       operand for every pair of ports, and one cycle for a ring hop. No path
       is pipelined to gain speed.
   * - Outline, pins, grid
     - The 1.0 core and die, pin places, power grid and M7 supply pins, so
       that the grade's LEF abstract matches that of 1.0 in size and pins
   * - Clock trees
     - The ``CLOCK_TRUNK`` rule of double spacing on M4 to M7 above the leaf
       level
   * - Spare cells
     - The 48 groups of 1.0 on the same grid, all free
   * - Vt
     - SLVT where a path needs it, at most 32% of cells. The share and the
       leakage that it costs are recorded.
   * - Scan
     - 16 chains as in 1.0, with the four registers that hold test mode left
       out (see below)
   * - Modes
     - ``func`` and ``shift``, full scan and clock gating as in 1.0
   * - Design description
     - Its own, with ``clk`` at 0.833 ns (see below)

The grade closes its timing by placement, sizing and Vt. An RTL change is
made only when a timing report of the grade shows a path that these cannot
close. Such a change names that report, keeps every latency in cycles and
passes the whole bench, coverage, mutants and equivalence.

The flow's worst hold at FF must lie within 2 ps of sign-off's on the same
path. In release 1.0 the two differed by about 9 ps on the worst input port path,
because they took their port reference from different registers and
extracted the input net differently. Hold at FF is recorded against 1.0's
+0.9 ps.

Scan and the registers that hold test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four registers ``held`` and ``after`` of the synchronizers of the core
reset and the control reset stay out of the scan chains. In the grade they
are ordinary registers of the netlist (for example
``u_core_reset.held$_SDFF_PP1_``), which the scan step would otherwise swap
and stitch. The exit from shift in one step relies on ``held`` being 1 when
``test_mode`` falls, which holds because it takes 1 from ``test_mode`` at
every edge of shift. In a chain it would hold a shifted value instead. A 0 there
would let the shifted synchronizer stages drive the resets at the exit, and
the reset gap of release 1.0 would come back.

The scan step and the floorplan check take the four by an explicit list,
``flow/unscanned.txt``, which gives the reason and names them by pattern.
The list matches nothing in release 1.0, and any other register left out of
a chain still fails the floorplan check. The scan step swaps every other
register to a scan flop.

Scan capture tests neither the four nor the inputs of the gates that they
drive, because in test mode the OR with ``test_mode`` masks them. That
coverage is lost to scan test, and their function is covered instead by the
scan exit sweep on the grade's routed netlist (seeds 1 to 20, 36 phase
pairs), the four-state reset simulation, the bench of release 1.1 and the
equivalence proof.

In functional mode the grade's constraints hold the four at 0 by case
analysis (``flow/opn_1200.sdc`` reads ``flow/opn.sdc`` and
``eco/scan_exit/opn_eco.sdc``). ``make check-held-proof`` proves that they
are 0 from the fifth edge after test mode. Because the case analysis takes
their paths out of sign-off's timing, they are also timed as data on the
grade, by ``make held-report GRADE=1200``.

Design description and power workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked design description, ``design.json``, gives ``clk`` at 1.0 ns.
Sign-off passes that period to every bench run and runs the power workload
at it, and its power check needs the workload's period to match the
constraints. The grade therefore has its own description,
``build/grade_1200/design.json``, which ``scripts/grade_design.py`` makes
from ``design.json`` with ``clk`` at 0.833 ns, every bench run kept, and the
RTL and testbench pointed at the patched copies. The grade's configuration
names it, so the workload runs at the grade's period.

SRAM power and the grid
~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM counts 2.4 mW for power and static IR drop in the grade, the
2.0 mW of release 1.0 scaled with the clock. Sign-off adds it to the power
that the SRAM's view gives, which already rises with the clock.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Bank
     - Power
     - Total
   * - Clocked (running)
     - 2 x 1.345 pJ / 0.833 ns + 0.129 mW + 2.4 mW
     - 5.8 mW
   * - Idle, clock gated
     - 0.129 mW + 2.4 mW
     - 2.5 mW

With nine banks clocked and nine idle, the SRAMs draw about 75 mW, or
107 mA per rail at 0.7 V, against 62 mW and 89 mA in release 1.0. The rise
of the clock is counted twice, in the added power and in the view's energy
for each edge, so the IR figure errs on the safe side. The grid of release
1.0 is kept. Its own estimate for 1.0 was 1.38% on ``VDD`` and 1.40% on
``VSS``, and with every current raised by the ratio of the clocks it would be
about 1.7%, inside the 3% limit. The grade's drop and track share are
recorded from its own layout. Like those of 1.0, these power and drop figures
rest on the SRAM's abstract view and are estimates.

Sizes and margins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Quantity
     - Derivation
     - Value
   * - Throughput
     - 26 moves x 32 bit / 0.833 ns
     - 998.8 Gb/s
   * - Ring side of S
     - (833 ps - 300 ps link) / 2
     - 266.5 ps
   * - Ring port budget
     - 300 ps link + 266.5 ps neighbour
     - 566.5 ps
   * - Ring input window
     - (266.5 - 30 - 25) ps / 1.05
     - about 200 ps
   * - Ring output window after S
     - (266.5 - 30) ps / 1.05 - 50 ps
     - about 175 ps
   * - Port register bar
     - 5% x 833 ps
     - 41.7 ps
   * - Cell area in the window
     - (46% to 48%) x 24,456.7 um2 - 6,751.1 um2
     - 4,499 to 4,988 um2
   * - Die one row higher
     - (178.686 + 2.16) um x (137.430 + 2.16) um
     - 25,244 um2
   * - SRAM power per rail
     - (9 x 5.8 + 9 x 2.5) mW / 0.7 V
     - 107 mA
   * - Crossing and reset bounds
     - One core period
     - 833 ps

Risks of the grade
~~~~~~~~~~~~~~~~~~

At their 1.0 delays the ring tag compare and the ring table's command
register keep only about 14 ps and 23 ps at the grade's period, and the port
registers behind clock gates stand close to the 41.7 ps bar. Each must close by
placement, sizing and Vt inside the fixed outline.

The scan exit of the grade rests on the four registers kept out of the
chains, which scan test does not cover.

Compact outline (release 3.0)
-----------------------------

Release 3.0 lays out the block again for an array whose floorplan gives the
operand network about a fifth less area. Function, clocks, ports, budgets,
pin edges and test rules are those of release 1.1 at 1.0 GHz; the outline,
the SRAM arrangement and the abstract are its own. Its configuration is
``signoff/opn_compact.toml`` with the locked limits
``signoff/opn_compact.limits.toml`` (those of 1.0, with the die at most
19,800 um2), and ``make ... OUTLINE=compact`` builds it in
``build/compact``.

Build
~~~~~

The RTL of release 1.1 (the frozen sources with ``eco/scan_exit/rtl.patch``
applied to a copy, ``RF_ENTRIES`` = 8) is synthesized afresh at 1.0 ns with
the flow of the 1.2 GHz grade and not with that of 1.0: synthesis reads
``flow/held_rtl.sdc`` for the four registers that hold test mode, so that the
control reset's path to ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` keeps its
4 ns bound; the four stay outside the scan chains (``flow/unscanned.txt``);
and the routed stages are extracted apart by OpenROAD, as sign-off extracts
them. The layout reads ``flow/opn_compact.sdc``, which is ``flow/opn.sdc`` at
1.0 GHz with ``eco/scan_exit/opn_eco.sdc``. The design description
``build/compact/design.json`` is 1.1's with ``clk`` at 1.0 ns, so the bench,
the gate-level runs and the power workload run at 1.0 ns. The settings of
the part are in ``flow/outline_compact.tcl``.

Outline
~~~~~~~

The core is fixed at 2,919 sites x 449 rows, 157.626 um x 121.230 um
(1.30:1), inside a die of 159.786 um x 123.390 um (19,716 um2) with the
1.08 um margin of 1.0. It is not derived from the netlist: rounded to whole
rows at 60%, a derived core gives 157.95 um x 121.50 um, 59.9% and a die of
19,799 um2, and 1% more cell area adds a row and takes the die to 19,889 um2,
over the goal. The starting utilization is recorded and held by the
floorplan check to 59% to 61%: the first synthesis gave 4,754.6 um2 of cells,
60.2% with the SRAMs' 6,751.1 um2 (``make check-floorplan OUTLINE=compact``
also checks the rows and sites).

SRAM arrangement
~~~~~~~~~~~~~~~~

1.0's two bands of tables do not shrink: the bands stay 42 um high, so the
crossbar band between them falls from 42.2 um to 25 um, while the source bus
and the lane muxes stay as they are. Three arrangements were placed and
routed globally; ``runs/compact_floorplan.rst`` records each with its
pictures and figures. The part uses the first of the plan's two, called
``stacks``:

::

                      north pins: clusters 0 to 3 (and no pins east of x = 120 um)
     +-------------------------------------------------------------------------+
     | IO band: R1 and O of clusters 0 to 3 (region)                           |
     | T0 pair | T1 pair |                          | T2 pair | T3 pair | T8   |
     |         |         |     crossbar column      |         |         | bank |
     |         |         |     39.3 um wide, from   |         |         | 0    |
     +---------+---------+     IO band to IO band   +---------+---------+------+
  W  | ctl block, register files, lanes            ring station, E, lanes 24, 25 |  E
     | (middle gap, 25 um)                          (middle gap, ring pins)     |
     +---------+---------+                          +---------+---------+------+
     | T4 pair | T5 pair |                          | T6 pair | T7 pair | T8   |
     |         |         |                          |         |         | bank |
     |         |         |                          |         |         | 1    |
     | IO band: R1 and O of clusters 4 to 7 (region)                           |
     +-------------------------------------------------------------------------+
                      south pins: clusters 4 to 7

Each stack is 24.86 um wide: a facing pair of banks (bank 0 mirrored, bank 1
upright) across a 7 um channel for the bank mux, the command register and the
hold buffers, one pair north of the middle gap and one south of it. Two
stacks stand at the west side and two at the east side, 2 um apart. The ring
table's two banks stand at the east edge, one above and one below the ring
pins, with their pins facing west across a 4 um channel, and the station,
the extract registers and lanes 24 and 25 lie between them at the middle of
the east edge. The crossbar column between the stacks runs the full height
from one IO band to the other. The tables sit further from their clusters'
pins than in 1.0; the SRAM-to-command path keeps more than 100 ps at 1.0 ns
wherever they stand.

The port registers R1 and O stay in their IO bands by inclusive regions
(``flow/place_compact.tcl``, 660 registers in each band). The channel mouths
that face the crossbar are kept free in global placement, and the cells are
placed at a density of 0.55 with the routability target at 0.9, since the
crossbar's muxes packed at 1.0's 0.70 ran over the M2 and M4 tracks.

Unit areas (the synthesis of ``make synth OUTLINE=compact``) against the
regions that hold them, and each region's share at placement (``make
region-table OUTLINE=compact``; a region's free area is its area less its
SRAMs, and no region may pass 70%):

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 22

   * - Region (free area)
     - Units planned there
     - Cells at placement
     - Share
   * - Crossbar column (4,275 um2)
     - Crossbar (1,915 um2 in all, with SEL and X), part of the register
       files
     - 2,532 um2
     - 59.2%
   * - West middle gap (1,316 um2)
     - Control port (142 um2), register files of clusters 0, 1, 4, 5,
       crossbar lanes of those clusters
     - 695 um2
     - 52.8%
   * - East middle gap (1,639 um2)
     - Ring station (64 um2), lanes 24 and 25, register files of clusters
       2, 3, 6, 7
     - 869 um2
     - 53.0%
   * - Stacks' channels, west (1,428 um2) and east with the ring table's
       (1,765 um2)
     - Table logic (300 um2 for nine tables), register files (2,111 um2 for
       eight, about 264 each)
     - 547 and 666 um2
     - 38.3% and 37.7%
   * - North and south IO bands (1,083 and 851 um2)
     - R1 (166 um2), O registers (about 290 um2), port and hold buffers
     - 294 and 308 um2
     - 27.1% and 36.2%

Pins
~~~~

The part takes every signal pin of release 1.0 with its layer and shape, on
the same edge and in the same order along it, spread over edges 0.885 times
as long (``flow/pins.tcl`` with ``pin_scale``): each pin's place scales with
the die, snaps to its layer's track, and keeps at least the smallest spacing
that 1.0 has on that edge (0.072 um on the north and south edges, 0.096 um on
the east and west edges). The 660 pins of each of the north and south edges
run from 24.0 um to 119.7 um, and the 144 ring pins from 56.9 um to 72.1 um
up the east edge. The floorplan check compares the order of every edge with
1.0's floorplan, and fails on two swapped pins (``make check-pin-order-bad
OUTLINE=compact``).

Grid, clock and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps 1.0's layers and pattern: M1 and M2 rails, M5 and M6 mesh, M7
straps as the block's supply pins, M5 straps over the SRAMs. The strap pitch
is set at the densest region from the 3% budget with each SRAM at 2.0 mW.
With 1.0's pitches (M5 5.4 um, M6 and M7 10.8 um) the flow's own estimate
reads 1.86% on ``VDD`` and 1.97% on ``VSS`` at 4.8 mW a bank (``make
grid-report OUTLINE=compact``, against 1.37% and 1.40% for 1.0) and
sign-off 1.44% and 1.60% on the layout of ``runs/control_reset.rst`` (1.79%
and 1.59% at commit afbdba3), the worst drop in the south IO band. A trial with the M5 straps at 10.8 um read 2.41% and freed no
congested window (``runs/compact_floorplan.rst``), so 1.0's pitches stay,
with the track share that ``make grid-report`` records beside the drop (M1
14.6%, M2 7.8%, M3 0.5%, M4 1.3%, M5 9.6%, M6 7.1%, M7 12.2%). The trunks of both clock trees keep the
``CLOCK_TRUNK`` rule. The spare-cell groups keep 1.0's density: 1.0 has 8 x 6
groups about 22 um apart, 1.96 groups per 1,000 um2 of core, and the compact
core takes 8 x 5 groups, 19.7 um x 24.2 um apart (2.09 per 1,000 um2), so
that no logic lies more than 22 um from a group.
