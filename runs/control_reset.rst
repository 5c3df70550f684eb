Control reset repair and scan enable timing
===========================================

Two faults of every release were repaired together, so that each release
is laid out once more: the two halves of the control port left a control
reset at unrelated times, and no mode timed ``scan_en``
(*Design review*, findings R1 and R2).

Control reset
-------------

Cause. ``ctl_rst_n`` was synchronized into ``ctl_clk`` for the request side
of the port and, separately, into ``clk`` for its core half. Nothing made
the two reset windows overlap. At the nominal clocks the core half left its
reset some 20 ns before the ``ctl_clk`` half cleared the request level, saw
the dropped request still raised and carried it out again. With ``clk``
slower than ``ctl_clk`` the core half entered its reset after the
``ctl_clk`` half had left its own, and a dropped read's answer reached the
next request. A request held over the reset could be taken while the core
half was still in reset.

Fix. The core half now takes the control reset only from the ``ctl_clk``
half, by a four-phase handshake: the ``ctl_clk`` half raises a reset
request at its first reset edge, holds it until the pin is released and it
has seen the core half in reset, and stays in reset itself until it has
seen the core half leave the reset. A request in flight keeps its level
until the core half is in reset, and the port takes no request while the
``ctl_clk`` half is in reset. The pin clears the ``ctl_clk`` half's view of
the core half, so a view left from an earlier reset cannot end the request.
A pulse that starts while the port is still leaving an earlier reset needs
the limit that *Operand network interface* (Resets) gives when ``clk`` runs
below a third of the frequency of ``ctl_clk``. A fully four-phase request
would need no limit, but nothing in its loop would be reset, so it never
settles from an unknown start in the four-state simulation (``make
xprop-sim``), which the present form passes.

Checks, old RTL (commit 36386e7) against the repaired one:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Old RTL
     - Repaired RTL
   * - Bench run ``control_reset`` (seed 7), with its new directed parts
     - fails: 458 errors in a copy without the error cap (READ_SEL
       surviving the reset, LOAD_HI taken after a dropped LOAD_LO, READ_HI
       not 0 after a dropped READ_LO, a FLAGS write answered with the dropped
       read's data, outputs not 0 in the reset)
     - passes; 12 of 12 runs, and 792 of 792 runs of each release over 22
       core periods (``make check-bench-periods-all``)
   * - ``make check-access-proof``, control reset pin free, six runs
     - every run fails (``no_take_in_reset``)
     - every run passes, about 2.5 minutes
   * - ``make check-access-proof-bad``
     - (bad copies of the repaired RTL that restore the old structure)
     - each copy fails on the property named
   * - Hazard copies of the core half's reset (``make check-hazards``)
     -
     - both caught, by ``control_reset`` and ``test_mode``

The released bench hard-codes the old timing of a write that a control reset
meets at the take's fourth ``clk`` edge, so ``make check-bench-same`` now
requires it to fail ``control_reset/7`` with exactly that error and nothing
else.

Scan enable
-----------

The shift mode held ``scan_en`` at 1 by case analysis and the functional
mode at 0, so none of its paths was timed. The shift mode now leaves it
free. Its paths to the scan flops and clock gates are timed at the 10 ns
shift period against its 4 ns budget, and its paths into the ``ctl_clk``
registers, which count from ``clk``, take the crossings' bound of one core
period. With ``scan_en`` switching in shift, sign-off's electrical check
then found ``rst_n`` and ``scan_en`` reaching logic without a port buffer
on releases 2.0 and 3.0, left by timing-driven global placement and by
setup repair with test mode free. Placement now buffers the reset and scan
enable pins before any other load and keeps their pin nets out of the
repairs.

Release 1.1
-----------

Release 1.1 was the 1.0 layout with the metal-only scan exit change. On
the repaired 1.0 layout the change does not map onto the spare cells. The
synthesized reset multiplexers of the repaired port share their gates, so
for each of four forms of the change tried, and every seed, the difference
against the 1.0 netlist kept 24 to 93 points changed after its rewires, and
the patch needed 85 to 177 spare gates (one form, 3,100). The one mapping
that routed and passed the equivalence check missed 1 ns by 225 ps in its
view timing, on a path through eight spare gates into ``read_upper``; in the
others 12 or more cells found no spare within reach.
The RTL of release 1.1 is laid out anew in releases 2.0 and 3.0, and 2.0
takes its place in the 1.0 outline. The ECO flow and the change's ECO files
stay in the tree, outside ``make release`` and CI; they last built release
1.1 at commit afbdba3.

Sign-off
--------

The three delivered releases were laid out again by ``make final gds``
(``THREADS=8``) from the repaired RTL and constraints and signed off by
``signoff run --record`` (five cores each, side by side) at commit 54f8b8a,
from 03:51 to 04:36 UTC on 2026-12-23:

.. code-block:: text

   SIGNOFF PASS opn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS opn_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS opn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

They wrote the rows of ``runs/signoff.csv``. Excerpt of release 1.0's run:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 190 s
   PASS  bench        16 of 16 items passed, 979 s
   PASS  slack        33 of 33 items passed, 1041 s
   PASS  constrained  19 of 19 items passed, 1729 s
   PASS  gatesim      24 of 24 items passed, 2189 s
   PASS  mutants      2 of 2 items passed, 2247 s
   slack setup/func/SS   0.093823 ns, ring_in_tag[0] to u_ring.ext_valid_q$_DFF_P_/D
   slack hold/func/FF    0.007001 ns, scan_in[15] to u_ctl.request_wdata[14]$_DFF_P_/SI
   slack setup/shift/SS  5.1074 ns, scan_en to u_result_in.g_port[14].u_gate.u_icg/SE

Before and after, from ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.0 before
     - 1.0 now
     - 2.0 now
     - 3.0 now
   * - Setup, SS
     - +97.4 ps
     - +93.8 ps
     - +35.6 ps (before +19.1)
     - +109.9 ps (before +33.9)
   * - Hold, FF
     - +0.9 ps
     - +7.0 ps
     - +6.2 ps (before +7.8)
     - +7.7 ps (before +7.7)
   * - Setup in shift, SS
     - not timed from ``scan_en``
     - +5,107 ps
     - +4,657 ps
     - +4,482 ps
   * - Power
     - 92.5 mW
     - 92.7 mW
     - 111.0 mW
     - 92.8 mW
   * - Cells synthesized
     - 29,771
     - 29,093
     - 29,265
     - 29,219
   * - Timed endpoints, excepted
     - 33,170, 538
     - 40,889, 740
     - 40,894, 750
     - 40,894, 750

The timed endpoints grew because the shift mode now times the scan muxes'
functional inputs and ``scan_en``. 2.0's mutants caught 29 of 30; the
survivor (26) is bit 2 of lane 13's code stuck at 0 in its source compare,
where the crossbar proof stands (``make check-xbar-proof-bad``).

The release bars were then run on commit 815a140, which differs from
54f8b8a in the exception report's labels and the scan bench's bad target
only, from 04:37 to 05:12 UTC (four cores each, side by side), with nothing
pending:

.. code-block:: text

   SIGNOFF PASS opn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS opn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ``record`` check passed 19 of 19 against the rows just written.

Own checks. The release script's own checks of the three layouts (the
sequence of ``make release`` after its sign-offs, on the same build, three
cores) passed 88 of 89 steps. ``scan-shift-bad`` failed: the loose exit
passed at the single phase pair that it used on the new 1.0 netlist. It now
takes the sweep's 36 phase pairs, and run again on the same netlist it fails
the exit as it must (168 SRAM enables, 20 false acknowledges). A clean-clone
``make release`` of the landing commit was not run; the three layouts were
built in place, from stages whose inputs changed.

What was not done
-----------------

- The proof's periodic-clock model (for example ``ctl_clk`` every 10 and
  ``clk`` every 31 ticks) did not finish in 600 s. A bounded ratio of three
  to four ``ctl_clk`` edges per ``clk`` cycle stands in for it, and nothing
  checks ``clk`` slower than four ``ctl_clk`` periods.
- The bench's check that counts every ``ctl_ack`` against the answered
  requests was not seen to fail on its own; the model's answer checks caught
  the mutants that it was meant for.
- The bench model's sampling of the core half's synchronizer in test mode was
  changed to match the RTL, but no run gives a different result with the old
  and new line.
- In release 2.0 and 3.0's exit from shift in one step, the core half of the
  port may leave its reset for up to one ``ctl_clk`` cycle and three ``clk``
  cycles while the core reset holds it; the interface states this.
