ECOs
====

A change to the signed-off block is made as an ECO when the layout must keep
its cells, their places and its base layers. The frozen RTL and flow scripts
stay as they are, so that make still rebuilds the frozen database in
``build/flow``. Each change has a folder of its own here, which make applies
to a copy of the RTL and testbench, and the change reaches the layout only
through the spare cells and new metal.

No release is built this way now. The scan exit change of release 1.1 does not
map onto the spare cells of the 1.0 layout with the control reset handshake.
Its patch needs 99 to 3,100 gates, depending on its form, 12 or more of them
find no spare within reach, and the one mapping that routed missed the 1 ns
period by 225 ps. Releases 2.0 and 3.0 lay out its RTL anew instead, and
release 2.0 takes the place of release 1.1 in the 1.0 outline. ``make
release``, ``make views`` and CI therefore build no ECO. The flow, its scripts
and the change's folder stay in the tree. They last ran at commit afbdba3, in
the release run of release 3.0, where ``make eco ECO=scan_exit`` built release
1.1 and ``make eco-trial`` the trial.

One change has been made this way, ``scan_exit`` (see below). The trial
change in ``tests/cases/eco_trial`` shows the flow at work and is built by
``make eco-trial``. It registers ``ctl_irq`` and reports a staged low half in
bit 31 of the status word, with the model changed to match, and takes five
spare gates and one spare flop.

Adding a change
---------------

1. Make the change in your working copy of ``rtl/`` (and of ``tb/``, if the
   tests change) and save it as patches against the frozen files, from the
   project's root::

       mkdir eco/NAME
       git diff -- rtl > eco/NAME/rtl.patch
       git diff -- tb > eco/NAME/tb.patch

   Then restore ``rtl/`` and ``tb/``. Text ahead of the first ``---`` line of
   a patch is ignored, so a sentence there can say what the change is for.
   A patch must apply exactly, with no fuzz, and may change files but not
   add them, since the file list of ``design.json`` stays as it is.

2. Copy ``tests/cases/eco_trial/opn.toml`` to ``eco/NAME/opn.toml``, and
   replace ``trial`` with NAME in its name and its paths. It includes the
   block's own limits file, so the ECO is held to the same targets, and adds
   goals of its own: no cell added or moved, and at most 40 nets routed
   again. Raise that bound if the change needs it.

3. Build the change and check it::

       make eco ECO=NAME
       make eco-signoff ECO=NAME ECO_ONLY=frozen,equiv
       make eco-signoff ECO=NAME ECO_ONLY=timing

   Each sign-off run writes to its own folder under ``build/eco/NAME``.

What make eco does
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result in ``build/eco/NAME``
   * - Apply the patches to a copy of ``rtl/`` and ``tb/``
     - ``src/``, ``design.json``
   * - Synthesize the copy with the project's synthesis script
     - ``1_synth.v``
   * - Compare it with the frozen layout's netlist and cut each changed cone
       at signals the layout already has
     - ``patch/diff.txt``, ``patch/patch.v``
   * - Map the cone by synthesis onto the spare gate kinds alone
     - ``patch/mapped.v``
   * - Wire the nearest free spares, reroute the touched nets
     - ``final.odb``, ``.def``, ``.v``, ``.spef``, ``spares.txt``
   * - Merge the GDS
     - ``final.gds``
   * - Prove the ECO netlist equal to the netlist synthesized from the
       patched RTL (register by register), and that netlist equal to the
       patched RTL
     - ``equiv/netlist/``, ``equiv/synth/``

The comparison simulates both netlists on the same random values of the
ports, register outputs and SRAM outputs. A register, SRAM pin, clock gate
enable or output port whose value differs is a changed point. Its new logic is
traced back until a net has the value (or its complement) of a net in the
frozen layout, and the frozen net nearest the point is taken. Registers and
ports match by name, gates by value. Where the new value of a pin only adds
cases to its old one, or only removes some, the flow also tries to build it
as the old net OR (or AND) one smaller term of the new logic, and keeps the
smaller patch. The equivalence proof at the end, not the simulation, is what
makes the result sound.

The spare groups sit on a grid about 22 um apart, each with two inverters,
two NAND2, two NOR2, one AOI22, OAI22, AO22, XOR2 and BUFx4, and one scan
flop. Each cell of the patch takes the nearest free spare of its kind within
60 um of the places it connects to (``ECO_REACH_UM``). Spare flops are clocked
by ``clk``, or by ``ctl_clk`` in the two groups beside the control block. A
spare is free while its output is open.

Each ECO starts from the frozen layout. To build one on another, give
``ECO_BASE=build/eco/FIRST``: its patch must then hold both changes, and it
takes only the spares that the first one left.

What the flow refuses
---------------------

The flow stops with a message, and writes no layout, when:

- a cell of the patch finds no free spare of its kind within reach,
- a new register is behind a clock gate, or has a reset or enable pin that
  the spare flop lacks,
- the change adds an output port, or needs a constant 1.

Clock pins are not compared. A change of clocking (a register moved to another
clock, or behind another gate) is found by the equivalence proof and not
mended. ``make eco-trial-bad`` runs a change to odd parity on the command
words, which changes 301 registers of the nine tables and maps to 584 spare
gates, and passes only if the flow refuses it.

A change's folder may also hold:

- ``settings.mk``: make variables of the change, such as ``ECO_REACH_UM``
  (how far a cell may lie from the places it connects to) and the bench run
  and model error of ``make eco-model-bad``.
- ``opn_eco.sdc``: constraints that the change adds, read after
  ``flow/opn.sdc`` by its sign-off configuration and written into its views.

More targets for a change:

- ``make eco-views ECO=NAME`` writes its hand-off views to
  ``build/eco/NAME/views`` with the block's view scripts, and
  ``make eco-check-views ECO=NAME`` reads them back.
- ``make eco-model-bad ECO=NAME`` runs the patched bench on the patched RTL
  with the frozen model, and passes only if the model then reports an
  error, which shows that the change needs its model patch.

Rewired pins
------------

Before it cuts cones, the comparison looks for frozen gate pins to move.
Where a change puts a new term on a signal that many registers depend on,
such as a reset multiplexer's select, every register behind it changes, and
rebuilding their logic would take far more spares than there are. The flow
instead tries moving the gate pins on the frozen nets that the new registers
read to that net OR (AND) a new register's output of the same clock, alone
or two neighbouring pins together, and keeps a set that makes every changed
point it reaches equal and breaks none. The moved pins become points of the
patch like any other.

scan_exit
---------

The change of release 1.1, whose RTL releases 2.0 and 3.0 lay out. It lets
test mode end in the same step as both resets are asserted (*Operand network
interface*, Test mode). The synchronizers of the core reset and of the
control reset hold test mode until they give the pin's value, the SRAM hold
takes the held test mode, and the control port holds ``ctl_ack``,
``ctl_err`` and ``ctl_irq`` at 0 while the control reset acts in that window.
The ``clk`` half of the control port takes its reset from the ``ctl_clk``
half through a plain synchronizer and holds no test mode.

- ``rtl.patch``: ``opn_reset_sync`` gains ``held`` and ``after``, ``opn``
  feeds the held test mode to the tables, ``opn_ctl`` gates the three
  outputs.
- ``tb.patch``: the model holds test mode as the RTL does and takes the exit
  in one step; the ``test_mode`` run adds six such exits at phases of both
  clocks.
- ``opn_eco.sdc``: case analysis on the four new registers in functional
  mode, where ``make check-held-proof`` proves them 0. The constraints of
  releases 2.0 and 3.0 read it too.
- ``settings.mk``: a reach of 120 um, since both spare flops of ``ctl_clk``
  are needed and lie about 100 um apart, seed 2 for the comparison with the
  frozen netlist, and the model check's run and error.
- ``opn.toml``: its sign-off, with at most 80 rerouted nets.

Its record is ``runs/eco_scan_exit.rst``.
