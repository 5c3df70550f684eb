ECOs
====

A change to the signed-off block is made as an ECO when the layout must keep
its cells, their places and its base layers. The frozen RTL and flow scripts
stay as they are, so that make still rebuilds the frozen database in
``build/flow``. Each change has a folder of its own here, which make applies
to a copy of the RTL and testbench, and the change reaches the layout only
through the spare cells and new metal.

No change has been made this way yet. The trial change in
``tests/cases/eco_trial`` shows the flow at work and is rebuilt by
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
   * - Prove the ECO netlist equal to the patched RTL
     - ``equiv/``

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
