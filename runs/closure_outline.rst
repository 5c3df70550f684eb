Closure at the frozen outline
=============================

The block was closed again at its frozen outline after four changes to the
layout: a non-default rule on the clock trunks, 48 groups of spare cells, a
case analysis that holds both resets inactive in shift mode, and a timing ECO
stage on the routed database. The RTL did not change. Each layout below was
built by ``make final`` from the same netlist, and each takes about two
minutes on 4 to 8 threads.

Clock rule and sign-off technology
----------------------------------

The first layout had lost its clock rule because sign-off read ``final.def``
with the kit's full technology, where a rule written for M1 to M7 does not
parse. The sign-off configuration now gives the derived M7 technology and the
cell and SRAM views that the flow used (``[platform] lef``), so the layout is
read as it was built. The first full sign-off of the new layout read the DEF
with the rule ``CLOCK_TRUNK`` and passed ``slack``, ``placement``,
``routing``, ``lvs`` and ``drc``.

The trunks (37 nets, 1,638 um of wire in the final layout) got double spacing
on M4 to M7 at the default width. The plan gives the reasons (Clock tree).

Four layouts separate the effect of the rule from that of the spare cells.
Clock figures are from ``make clock-report`` on extracted wires at the slow
corner, slacks from the flow's extraction, overflow from the global route
after its repair (tracks over the adjusted capacity, all with free tracks;
no gcell overflowed).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - First layout
     - Rule only
     - Spares only
     - Rule and spares (signed off)
   * - Setup, SS (ps)
     - +87.0
     - +61.5
     - +83.8
     - +86.6
   * - Hold, FF (ps)
     - +9.2
     - +9.9
     - +7.2
     - +7.9
   * - ``clk`` insertion, min / mean / max (ps)
     - 187 / 205 / 223
     - 183 / 200 / 218
     - 218 / 230 / 251
     - 213 / 225 / 245
   * - ``clk`` skew at the registers (ps)
     - 35.9
     - 34.7
     - 32.3
     - 32.1
   * - ``clk`` slew at the registers (ps)
     - 34.0
     - 33.9
     - 41.9
     - 41.4
   * - ``ctl_clk`` insertion, mean (ps)
     - 117.3
     - 117.5
     - 96.6
     - 96.4
   * - Global route, tracks over the adjusted capacity
     - 122
     - 129
     - 167
     - 192
   * - Router markers
     - 0
     - 0
     - 0
     - 0

The rule shortens the core tree by about 5 ps and leaves skew and slew as
they were. The spare flops add 48 sinks on ``clk`` all over the core,
including the empty south-east corner, and they lengthen the tree by about
24 ps and raise the slew at the registers by about 8 ps at the slow corner
(5 ps at TT, still half of the 60 ps limit). The port budgets count from the
mean arrival, so the longer tree costs no port slack. The setup slack moves
by up to 25 ps between layouts that differ only in these changes. In each,
the worst path runs from a ring input through its hold buffers into E0 or
E1 (the tag compare, or a data bit in the first layout). How many hold
buffers the repair puts on those paths decides the slack, so the spread says
little about the rule itself.

Sign-off's own figures, for the first layout (``signoff_record.rst``) and
for the layout with both changes (the recorded run below):

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First layout
     - Rule and spares
   * - Setup, SS
     - +86.7 ps
     - +97.4 ps
   * - Hold, FF
     - +7.9 ps
     - +0.9 ps
   * - ``clk`` skew at the registers
     - 35.5 ps
     - 32.1 ps
   * - Skew at the port registers
     - 18.0 ps
     - 15.3 ps
   * - ``clk`` mean arrival at the registers, SS / FF
     - 205.6 / 121.9 ps
     - 223.8 / 137.4 ps
   * - ``ctl_clk`` mean arrival, SS
     - 117.2 ps
     - 95.9 ps
   * - Clock slew
     - 24.6 ps
     - 27.7 ps
   * - Router markers
     - 0
     - 0

Resets in shift mode and the exceptions
---------------------------------------

The constraints cut hold from ``rst_n`` and ``ctl_rst_n`` in both modes and
bounded both pins at 1000 ps in both. In shift mode ``test_mode`` routes the
pins past their synchronizers to the register reset inputs, so those bounds
covered every register there. The test protocol holds both resets inactive
through shift, so shift mode now holds both pins at 1 by case analysis, and
the reset bounds apply in functional mode only. ``make exception-report``
counts the endpoints under each exception on the final layout:

.. code-block:: text

   func   timed endpoints                                       16990
   func   max_delay 1000, false_path -hold -from rst_n              2
   func   max_delay 1000, false_path -hold -from ctl_rst_n          4
   func   max_delay 1000, false_path -hold ctl_clk to clk          87
   func   max_delay 1000, false_path -hold clk to ctl_clk          45
   shift  timed endpoints                                       16951
   shift  max_delay 1000, false_path -hold ctl_clk to clk          86
   shift  max_delay 1000, false_path -hold clk to ctl_clk          45

Sign-off counted 12 exceptions over 8,658 of 33,173 timed endpoints before,
and 14 over 538 of 33,170 after (its count takes setup and hold ends apart).
The shift-mode setup slack at SS rose from +252.3 ps to +744.7 ps, since the
reset bounds had been its worst paths.

ECO stage
---------

The flow's last layout stage before fill, ``5_3_eco``, times the routed
database on extracted wires at both corners. On this layout it found setup
+86.6 ps, hold +7.9 ps and no slew or capacitance miss, and passed
``5_2_route`` on unchanged. Its first version timed straight after
``extract_parasitics`` and read +114.9 ps and -24.0 ps, which sent it into a
repair that changed nothing. It now reads its wires back from the SPEF that it
writes, as the finish stage does.

Sign-off
--------

The first full sign-off of the layout with both changes passed every check
but ``record``, whose exception figures had moved as intended:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 538, recorded as 8658 (within 0.02)
           fail exceptions: 14, recorded as 12 (within 0.02)
   SIGNOFF FAIL opn (not signed off): 28 passed; failed: record

A second full run with ``--record`` wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1584 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=25143 ... setup_slack_ns=0.097403 hold_slack_ns=0.000898
            timed_endpoints=33170 exceptions=14 excepted_endpoints=538 ...
   SIGNOFF PASS opn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off held the ruled nets to the LEF's spacing only, so ``make
check-clock-rule`` measures every trunk shape on M4 to M7 against the other
nets. All 37 trunk nets keep the rule (nearest signal shape 0.048 um on M4,
0.049 um on M5, 0.066 um on M6, 0.074 um on M7), and a copy with one trunk
wire moved to the default spacing fails.

The hold slack at FF is +0.9 ps, on ``res_c3_0_data[27]`` into its R1
register, whose clock comes through a clock gate about 35 ps after the mean.
The flow reads +10.1 ps on the same path. Both take the port delay from the
clock pin of the register nearest the mean arrival, but sign-off times the
fast corner in a session of its own and picks a register whose early arrival
is 6 ps sooner, and its extraction gives the input buffer's net 1.5 fF less.
The flow's hold margin of 10 ps did not cover that gap on this path. It is
listed as a weakness in the README.

Spare cells in the checks
-------------------------

Equivalence of the stitched netlist with the RTL passed with the spare cells
in (``make ci-equiv``), as did sign-off's ``equiv``, ``rtl``, ``gatesim``,
``structure`` and ``crossings``. ``make check-floorplan`` reports 47.00%
without and 47.31% with the 624 spare cells, finds all 48 groups tied low
with open outputs, and the 48 spare flops in no chain. It failed on a copy
whose first group's tie cell was made a tie-high, as it must, after a first
version of the check had passed that copy.

Surviving mutants
-----------------

The mutants check had left two survivors that no port showed: one SRAM's chip
enable stuck at 1, and the condition of the test-mode branch of
``u_ctl.u_port_reset`` stuck at 1, which takes ``ctl_rst_n`` past the
synchronizer of the control port's core half in every mode. The interface now
states when each SRAM is enabled and the exact ``clk`` cycle in which the
core carries out a request, which decides whether a core reset refuses it and
whether a control reset drops its effect. The bench checks SRAM enables at
every edge through a count kept in the SRAM model. A first attempt that bound
a watch into the design failed sign-off's design check ("the bench reaches
inside the design"). A run with the SRAM check alone still left mutant 5
("test_mode stuck at 1 as the condition ... in the logic of
u_ctl.u_port_reset.rst"), and a directed part of ``control_reset`` then
caught it.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Mutants, all draw
     - 29 of 30, survivor 5
     - 30 of 30
   * - Mutants, control draw
     - 19 of 20, survivor 94
     - 20 of 20, one proved equivalent
   * - ``make check-hazards``
     - 4 RTL copies
     - 8 RTL copies, each caught
