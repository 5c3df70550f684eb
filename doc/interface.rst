Operand network interface
=========================

The operand network moves 32-bit words from the result ports of eight
functional-unit clusters and from the ring to the clusters' operand ports and
back onto the ring. Nothing in the block arbitrates. Each cycle, nine command
tables each read one command word from a 256-slot schedule, and these words
alone decide every move. This page gives what you see at the ports and in the
control registers, cycle by cycle, so that you can build a model or a
testbench from it.

Clusters are numbered 0 to 7. In port names, ``<C>`` is the cluster, ``<R>``
(0 or 1) a result port of that cluster and ``<K>`` (0 to 2) an operand port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz, or 1.2 GHz in release 2.0
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - Control port clock, 100 MHz, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - Control reset, active low
   * - ``res_c<C>_<R>_data``
     - in
     - 32
     - ``clk``
     - Result word of cluster C, port R
   * - ``res_c<C>_<R>_valid``
     - in
     - 1
     - ``clk``
     - The result word is valid
   * - ``opd_c<C>_<K>_data``
     - out
     - 32
     - ``clk``
     - Operand word for cluster C, port K; zero when not valid
   * - ``opd_c<C>_<K>_valid``
     - out
     - 1
     - ``clk``
     - The operand word is valid
   * - ``ring_in_data``
     - in
     - 64
     - ``clk``
     - Ring word from the upstream station
   * - ``ring_in_tag``
     - in
     - 8
     - ``clk``
     - Slot tag of ``ring_in_data``; 0x00 is the empty slot
   * - ``ring_out_data``
     - out
     - 64
     - ``clk``
     - Ring word to the downstream station
   * - ``ring_out_tag``
     - out
     - 8
     - ``clk``
     - Slot tag of ``ring_out_data``
   * - ``seq_start``
     - in
     - 1
     - ``clk``
     - Schedule start strobe from the array sequencer
   * - ``ctl_req``
     - in
     - 1
     - ``ctl_clk``
     - Request, held until ``ctl_ack``
   * - ``ctl_write``
     - in
     - 1
     - ``ctl_clk``
     - 1 for a write, 0 for a read
   * - ``ctl_addr``
     - in
     - 12
     - ``ctl_clk``
     - Register address
   * - ``ctl_wdata``
     - in
     - 32
     - ``ctl_clk``
     - Write data
   * - ``ctl_ack``
     - out
     - 1
     - ``ctl_clk``
     - One-cycle acknowledge of a request
   * - ``ctl_err``
     - out
     - 1
     - ``ctl_clk``
     - The acknowledged request was refused; zero outside ``ctl_ack``
   * - ``ctl_rdata``
     - out
     - 32
     - ``ctl_clk``
     - Read data; zero outside ``ctl_ack`` and for writes and refusals
   * - ``ctl_irq``
     - out
     - 1
     - ``ctl_clk``
     - High while any status flag is set
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every input is sampled at the rising edge of its clock, and every output
changes only after a rising edge of its clock. Every output bit is defined in
every cycle after reset, except ``scan_out``. Each ``scan_out`` bit shows the
last register of its chain, which in functional operation can be a data
register that no reset reaches, so it is defined only in scan shift.

Port timing by release
----------------------

Three releases of the block are delivered. Release 2.0 is the RTL of
release 1.1, which is release 1.0 with the scan exit change, laid out for a
core clock of 1.2 GHz in the outline of release 1.0, and release 3.0 is the
same RTL laid out at 1.0 GHz in a smaller outline. Release 1.1 itself, a
metal-only change of the 1.0 layout, is no longer delivered, and release 2.0
takes its place. Function, registers and latencies in cycles are the same in
releases 1.1, 2.0 and 3.0, so every rule on this page that holds for release
1.1 holds for releases 2.0 and 3.0 as well. Only the time that a cycle takes
differs in 2.0; the port timing of 3.0 is that of 1.0.

Each delay below is the part of the cycle that lies outside the block,
counted from the mean clock arrival at the block's registers. The minimum
delay is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 1.0, 1.1 and 3.0
     - Release 2.0
   * - ``clk`` period in func
     - 1,000 ps (1.0 GHz)
     - 833 ps (1.2 GHz)
   * - Uncertainty, setup and hold
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - ``res_*``, ``seq_start`` input
     - 400 ps (40%)
     - 333.2 ps (40%)
   * - ``opd_*`` output
     - 450 ps (45%)
     - 374.9 ps (45%)
   * - ``ring_in_*`` input, ``ring_out_*`` output
     - 650 ps each
     - 566.5 ps each (68%)
   * - ``ctl_clk`` period, ``ctl_*`` input and output
     - 10 ns, 4 ns
     - 10 ns, 4 ns
   * - ``scan_*`` in func
     - 40% of the period of their clock
     - 40% of the period of their clock
   * - Scan shift, both clocks
     - 10 ns, every port 40% (4 ns)
     - 10 ns, every port 40% (4 ns)
   * - Core throughput, 26 moves a cycle
     - 832 Gb/s
     - 998.8 Gb/s

The ring budgets of release 2.0 leave 300 ps for the link between two arrays,
as release 1.0 does, and 266.5 ps on each side of the station register. A
latency given in cycles on this page (three cycles from a result to an
operand, one cycle for a ring hop, the offsets from ``seq_start``) is the
same number of cycles in every release.

Crossbar sources and lanes
--------------------------

The crossbar has 18 sources and 26 lanes. Each lane carries one word with a
valid bit.

.. list-table::
   :header-rows: 1

   * - Source code
     - Source
   * - 2C+R (0 to 15)
     - Result port ``res_c<C>_<R>``
   * - 16
     - Ring extract word 0, ``ring_in_data[31:0]``
   * - 17
     - Ring extract word 1, ``ring_in_data[63:32]``
   * - 18 to 30
     - Reserved, read as "none"
   * - 31
     - None

.. list-table::
   :header-rows: 1

   * - Lane
     - Destination
   * - 3C+K (0 to 23)
     - Lane K of cluster C: write port K of its register file (K 0 and 1)
       and the operand select of cluster C
   * - 24
     - Ring insert word 0, ``ring_out_data[31:0]``
   * - 25
     - Ring insert word 1, ``ring_out_data[63:32]``

A lane that names a source carries that source's word and valid bit. A lane
that names none carries an invalid word. One source can feed any number of
lanes in the same cycle.

Command words
-------------

Each table word is 34 bits wide and has even parity: the exclusive OR of all
34 bits is 0.

Cluster table word (tables 0 to 7, table C serves cluster C):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``lane0_src``
     - Source code of lane 3C
   * - 9:5
     - ``lane1_src``
     - Source code of lane 3C+1
   * - 14:10
     - ``lane2_src``
     - Source code of lane 3C+2
   * - 18:15
     - ``opd0_sel``
     - Operand select of port 0
   * - 22:19
     - ``opd1_sel``
     - Operand select of port 1
   * - 26:23
     - ``opd2_sel``
     - Operand select of port 2
   * - 29:27
     - ``wr0_addr``
     - Register-file entry written by write port 0
   * - 32:30
     - ``wr1_addr``
     - Register-file entry written by write port 1
   * - 33
     - ``parity``
     - Even parity over the word

Operand select codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Operand
   * - 0 to 7
     - Register-file entry of that number, read with write-to-read forwarding
   * - 8, 9, 10
     - Lane 0, 1 or 2 of the cluster, directly
   * - 11 to 14
     - Reserved, read as 15
   * - 15
     - No operand

Ring table word (table 8):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``ins0_src``
     - Source code of lane 24
   * - 9:5
     - ``ins1_src``
     - Source code of lane 25
   * - 10
     - ``ins_en``
     - Insert enable
   * - 18:11
     - ``ins_tag``
     - Tag sent with an insert
   * - 19
     - ``ext_en``
     - Extract enable
   * - 27:20
     - ``ext_tag``
     - Expected tag of an extract
   * - 32:28
     - reserved
     - Write 0; ignored apart from the parity
   * - 33
     - ``parity``
     - Even parity over the word

A word with bad parity executes as the idle word and sets its table's parity
flag (see `Status flags`_). The idle word moves nothing: its lanes name no
source, it writes no entry, its operand ports show no valid operand, and the
ring word passes through. A table that is not running executes the idle word
in every cycle and sets no flag.

Schedule timing
---------------

Let ``seq_start`` be high in cycle *t*. Every table that is running, or that
has an activation armed (see `Control registers`_), starts slot 0 of its
bank at that strobe, and slot *s* of iteration *k* then works on the ports in
these cycles, with P = *t* + 5 + *s* + 256 *k*:

.. list-table::
   :header-rows: 1

   * - Cycle
     - What slot *s* does
   * - P
     - Its lanes take the words on ``res_*`` and, for sources 16 and 17, the
       word on ``ring_in_*`` (extract)
   * - P + 2
     - Its register-file writes and operand selects act on its lane words
   * - P + 3
     - Its operands are on ``opd_*``; its insert is on ``ring_out_*``

A word on a result port therefore reaches an operand port three cycles after
it was presented, for every pair of ports, and a ring word extracted in cycle
P does too. A result that is inserted is on ``ring_out_*`` in cycle P + 3. The
insert of slot *s* replaces the ring word that arrives in cycle P + 2. A ring
word that no insert replaces leaves on ``ring_out_*`` one cycle after it
arrived, unchanged, tag 0x00 included.

The slots run from 0 to 255 and wrap. A further ``seq_start`` in cycle *t'*
starts slot 0 again with P = *t'* + 5, whatever slot was running. A table that
has been neither activated nor started since the last core reset executes
idle words.

Register file and operands
--------------------------

Each cluster has a register file of ``RF_ENTRIES`` entries (8 in this
design; 6 to 8 are allowed by the package parameter). An entry holds a word
and its valid bit. All entries are invalid after a core reset.

In the cycle P + 2 of a cluster word:

- Write port w (0 or 1) writes lane 3C+w, with its valid bit, into entry
  ``wr<w>_addr``, when ``lane<w>_src`` names a source (0 to 17) and no
  operand select of the same word is 8+w. An invalid lane word makes the
  entry invalid.
- When both ports write one entry, the entry takes write port 1's word.
- A read of an entry that the same word writes returns the word being
  written (port 1's word if both write it).
- An operand select of 8, 9 or 10 takes lane 0, 1 or 2 directly, with its
  valid bit.
- An entry numbered ``RF_ENTRIES`` or above ignores writes and reads as
  invalid.

Each operand port shows the selected word in cycle P + 3. It shows zero data
and valid 0 when the word is invalid or the select is 11 to 15.

Lane 2 of a cluster feeds only the operand select.

Ring station
------------

The ring carries a 64-bit word with an 8-bit tag in each cycle. Tag 0x00 marks
an empty slot and is never used by a schedule.

Extract (ring word, slot *s*, ``ext_en`` = 1, cycle P): when ``ring_in_tag``
equals ``ext_tag`` and is not 0x00, sources 16 and 17 carry
``ring_in_data[31:0]`` and ``ring_in_data[63:32]`` as valid words. Any other
tag, the empty tag included, makes both sources invalid and sets the ring-tag
flag. With ``ext_en`` = 0, sources 16 and 17 are invalid and no flag is set.
An extract copies the word; the word still passes to ``ring_out_*`` unless an
insert replaces it.

Insert (``ins_en`` = 1, cycle P + 2): a lane of 24 and 25 is named when its
source code names a source. The insert sends ``ins_tag`` with
``ring_out_data[31:0]`` from lane 24 and ``ring_out_data[63:32]`` from lane 25
when at least one lane is named and every named lane carries a valid word. A
half whose lane is not named is zero. Otherwise it sends the empty tag with
zero data. Either way the word that arrived in that cycle is dropped.

Control registers
-----------------

A request holds ``ctl_req``, ``ctl_write``, ``ctl_addr`` and ``ctl_wdata``
stable until ``ctl_ack``. ``ctl_ack`` is high for one ``ctl_clk`` cycle and
carries ``ctl_err`` and ``ctl_rdata``. You must drop ``ctl_req`` in the cycle
after ``ctl_ack``, or keep it high with a new request. The port takes a
request in every cycle in which it is idle and ``ctl_req`` is high, so a
request that is still held after ``ctl_ack`` runs again. The port captures
``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` in the cycle in which it takes
the request, and ignores any change of them until ``ctl_ack``. Each request
crosses into the core clock and back. At the nominal clocks ``ctl_ack`` is
high in the fourth to eighth ``ctl_clk`` cycle after the edge that takes the
request. Either clock may run slower or stop for a time, which delays the
answer but does not change it. After ``ctl_ack`` the port takes a new request
no earlier than the third ``ctl_clk`` edge after the third ``clk`` edge that
follows the edge at which ``ctl_ack`` rises. At the nominal clocks a request
raised in the cycle that follows ``ctl_ack`` is therefore taken one cycle
later than one raised afterwards.

With the edges of the two clocks apart, the core carries out a request in the
``clk`` cycle that ends at the fourth ``clk`` edge after the ``ctl_clk`` edge
that takes it. A core reset in that cycle refuses the request, and a control
reset decides by that cycle whether a dropped write has taken effect (see
`Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Register
     - Access
     - Function
   * - 0x000
     - ``LOAD_LO``
     - W
     - Bits 31:0 of a table word to load. Sets the staging-loaded bit.
   * - 0x001
     - ``LOAD_HI``
     - W
     - Bits 33:32 of the word and its place (layout below). Writes the staged
       word into the table and clears the staging-loaded bit.
   * - 0x002
     - ``READ_SEL``
     - R/W
     - Place of the word that ``READ_LO`` reads (layout below; other bits
       read as 0)
   * - 0x003
     - ``READ_LO``
     - R
     - Reads the selected word. Returns bits 31:0 and latches bits 33:32.
   * - 0x004
     - ``READ_HI``
     - R
     - Bits 33:32 of the word that the last ``READ_LO`` returned, in bits
       1:0
   * - 0x008
     - ``ACTIVATE``
     - W
     - Bits 8:0 are a mask of tables, bit 16 a bank. Arms every table in the
       mask to run that bank from the next ``seq_start``.
   * - 0x010
     - ``STATUS``
     - R
     - Bits 8:0 active bank, 17:9 armed, 26:18 running, one bit a table
   * - 0x011
     - ``FLAGS``
     - R/W1C
     - Sticky flags; a write of 1 clears a flag

Place layout of ``LOAD_HI`` and ``READ_SEL``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Word bits 33:32 (``LOAD_HI`` only)
   * - 15:8
     - Slot, 0 to 255
   * - 16
     - Bank, 0 or 1
   * - 27:24
     - Table, 0 to 7 for the clusters, 8 for the ring

Other bits of ``wdata`` are ignored. A write answers with zero ``ctl_rdata``.

Refusals
~~~~~~~~

The port answers with ``ctl_err`` = 1 and zero data, and changes nothing but
what the table below lists, in these cases. A request refused because the
core is in reset in the cycle that carries it out changes nothing at all.
A core reset in either of the two ``clk`` cycles after the cycle that carries
out a ``LOAD_HI`` or ``READ_LO`` of a table also refuses it. Such a
``LOAD_HI`` has cleared the staging-loaded bit and may or may not have been
written.

.. list-table::
   :header-rows: 1

   * - Request
     - Refused when
   * - any
     - The core is in reset in the cycle that carries the request out
       (answered at once)
   * - any
     - The address is not in the register table, or a read-only register is
       written, or a write-only register is read
   * - ``LOAD_HI``
     - The staging-loaded bit is clear, the table is 9 to 15, the bank is the
       one the table is running, or the bank is armed in that table. The
       staging-loaded bit is cleared even so.
   * - ``READ_LO``
     - The table is 9 to 15, or the bank is the one the table is running.
       Bits 33:32 latched earlier are kept.

A table is running from the ``seq_start`` that takes its first activation
until the next core reset. Its running bank is its active bank. A load or
read of the bank that a table is not running is allowed while the other bank
runs, which is how you reload the idle bank of a ping-pong pair.

A load or read is judged in the core cycle in which it reaches the table's
SRAM, against the banks of that cycle, and the schedule's read of the running
bank never shares a cycle with it. A request that is in flight when
``seq_start`` swaps the banks therefore has a free order. A read of the armed
bank returns the word that it names, or is refused because the bank now runs.
A load into the bank that ran is refused, or written because the bank is now
idle. The schedule always executes its own slot. The core answers a load or
read only after the SRAM access, so a load answered without ``ctl_err`` has
been written, even when a core reset follows at once.

Each bank is one SRAM, which is enabled in a cycle when its clock pulses with
its chip enable high. A table that runs enables the SRAM of its running bank
in every cycle, from cycle *t* + 3 of the strobe in cycle *t* that starts it,
in which it reads slot 0. An idle bank's SRAM is enabled only in the cycle of
a load or read-back access to it, so a refused request enables none. Because
one request is in flight at a time, at most one idle bank is enabled in a
cycle, and never in two cycles in a row. No SRAM is enabled in a core reset
cycle or while ``test_mode`` is 1.

Activation
~~~~~~~~~~

``ACTIVATE`` arms the named bank in every table of the mask, replacing any
earlier armed bank. An armed table takes the bank at its next ``seq_start``:
from slot 0 on it runs the armed bank, and its armed bit clears. Any activation
whose ``ctl_ack`` has been seen before ``seq_start`` rises is taken at that
strobe. For an activation still in flight when ``seq_start`` rises, the order
is free: it is taken at that strobe or at a later one, no later than the first
strobe after its ``ctl_ack``. Every table in the mask takes it at the same
strobe, so the tables always change together at slot 0.
A strobe (``seq_start`` high) in the ``clk`` cycle that carries out the
activation, or in a later cycle, takes it. A strobe in an earlier cycle leaves
it armed for the next strobe.
Repeating an activation is harmless, and activating the bank that already
runs keeps it running. An activation with an empty mask changes nothing.

Status flags
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``FLAGS`` bit
     - Flag
     - Set by
   * - 8:0
     - Parity, one bit a table
     - A word of that table executed with bad parity while the table runs.
       A read-back sets no flag.
   * - 9
     - Ring tag
     - An extract that meets another tag than ``ext_tag``, or 0x00
   * - 10
     - Core reset
     - The core reset (set while it is asserted)

The flags are kept in the core clock domain. They survive a control reset and
are cleared by a core reset, except the core-reset flag, which a core reset
sets. ``ctl_irq`` follows the OR of the flags within four ``ctl_clk``
cycles. A flag that is set in the same core cycle as a write of 1 clears it
stays set.

Resets
------

Hold ``rst_n`` low for at least two ``clk`` cycles. Hold ``ctl_rst_n`` low
for at least two ``ctl_clk`` cycles (20 ns at the nominal clocks), and for at
least two ``ctl_clk`` cycles plus three ``clk`` cycles when ``clk`` runs
slower than a third of the frequency of ``ctl_clk``. Keep both clocks running
from the start of a control reset pulse until the port has left the reset.

``rst_n`` is taken into ``clk``, and ``ctl_rst_n`` into ``ctl_clk``, through a
two-flop synchronizer, so a reset is seen two rising edges after the pin was
sampled: a register is reset at the rising edge of its clock at which the
reset pin had been sampled low two edges earlier, and the reset lasts until
that is no longer so. The ``clk`` half of the control port takes the control
reset from the ``ctl_clk`` half, as given below. The first cycle after a
reset ends is the cycle that ends at the first rising edge that is not reset.

Core reset (``rst_n``) alone:

- Clears slot counters, pipelines, valid bits, register-file entries, armed
  and running bits, and makes bank 0 the active bank of every table. Every
  table executes idle words until it is activated and started again.
- Drives zero on every ``opd_*`` port and the empty tag with zero data on
  ``ring_out_*`` from the first reset edge on.
- Ignores ``res_*``, ``ring_in_*`` and ``seq_start`` while it lasts. A ring
  word on ``ring_in_*`` in the first cycle after the reset passes to
  ``ring_out_*`` one cycle later.
- Keeps the table contents.
- Answers every control request at once with ``ctl_err``. A request that was
  in flight when the reset reached the core is answered with ``ctl_err``,
  unless the core had already answered it, in which case that answer is
  delivered unchanged. A load answered with ``ctl_err`` in this way may or
  may not have been written, and an activation answered before the reset is
  cleared by it.
- Sets the core-reset flag and clears the other flags.

Control reset (``ctl_rst_n``) alone:

- Clears the control port, the staging register and its staging-loaded bit,
  ``READ_SEL`` and the latched upper bits, in both clock domains. A request
  in flight is dropped without ``ctl_ack``, and a load among them may or may
  not have been written. Any other write has taken effect when the ``clk``
  cycle that carries it out ends before the first ``clk`` edge at which the
  control reset resets the core half, and has no effect when that cycle ends
  after it. When the cycle ends at that edge, the write may or may not take
  effect.
- Holds ``ctl_ack``, ``ctl_err``, ``ctl_rdata`` and ``ctl_irq`` at 0 while
  the ``ctl_clk`` half is in reset.
- Leaves the running schedule, the tables, the armed activations and the
  flags as they are.

The two halves leave the reset in a fixed order, so that the port takes no
request while the core half is in reset, and the core half never sees a
request or an answer from before the reset. With the edges of the two clocks
apart:

1. The ``ctl_clk`` half is reset from the edge at which the pin had been
   sampled low two edges earlier. From that edge on it asks for the reset of
   the core half, which is reset from the third ``clk`` edge after it.
2. After the pin has been sampled high, the ``ctl_clk`` half stays in reset
   and keeps asking until it has sampled the core half in reset at two
   edges that are not reset by the pin. It stops asking at the next edge.
3. The first ``clk`` edge that is not reset in the core half is the third
   ``clk`` edge after the edge at which the ``ctl_clk`` half stops asking.
4. The ``ctl_clk`` half leaves its reset once it has sampled the core half
   out of reset at two edges. The next ``ctl_clk`` edge is the first that is
   not reset.

A request still held on the port when the reset ends is taken at the first
``ctl_clk`` edge that is not reset, and the core carries it out in the
``clk`` cycle that ends at the fourth ``clk`` edge after that edge, as any
other request. At the nominal clocks that take is the seventh ``ctl_clk``
edge after the first edge that samples ``ctl_rst_n`` high. ``ctl_irq``
follows the OR of the flags within four ``ctl_clk`` cycles after the control
reset has ended in both halves.

Test mode
---------

In functional operation ``scan_en`` and ``test_mode`` are 0. With
``test_mode`` = 1 both reset pins act on their registers directly (without
the synchronizers), and the SRAMs' chip enables are held low, so scan shift
leaves the tables' contents as they were. Scan chain 15 holds the ``ctl_clk``
registers and chains 0 to 14 the ``clk`` registers. Scan cells have an
inverting output, so a chain inverts the bit between some cells; the chain
order and inversions are given by the netlist.

In test mode a register is reset at every rising edge of its clock at which
its reset pin is low. The control port therefore leaves a control reset at the
first ``ctl_clk`` edge at which ``ctl_rst_n`` is high in its ``ctl_clk`` half,
and at the first ``clk`` edge at which it is high in its ``clk`` half. A
request that you hold on the port over both resets is taken at that
``ctl_clk`` edge. It is refused when ``rst_n`` is still low at the fourth
``clk`` edge after that edge, and answered as in functional operation when
``rst_n`` has risen before it.

Hold ``rst_n`` and ``ctl_rst_n`` high (inactive) for the whole of scan shift.
With ``test_mode`` at 1 a low reset pin clears its registers at the next edge,
chains included, and the constraints of the shift mode time no path from
either pin.

Shift leaves arbitrary values in every register, the reset synchronizers and
both halves of the control port included. Leave test mode in this order:

1. Set ``scan_en`` to 0 and keep ``test_mode`` at 1.
2. Drive ``rst_n`` and ``ctl_rst_n`` low and run both clocks for at least two
   cycles each. The resets act directly, so every register that a reset
   reaches is cleared while the SRAMs stay disabled.
3. Set ``test_mode`` to 0 while both resets stay low. The synchronizers now
   hold the asserted reset.
4. Release both resets as in normal operation.

Both resets are needed, because the control port and the core half of the
crossing are cleared only by the control reset. In release 1.0, if ``test_mode`` falls
in the same cycle as the resets are asserted, the resets still have to pass
their synchronizers, and a shifted access register can write a table in the
first cycles. Release 1.0 therefore requires the order above.

Leaving test mode, by release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule below names the releases it is for. Releases 2.0 and 3.0 have
the RTL of release 1.1 and follow its rules.

.. list-table::
   :header-rows: 1
   :widths: 42 14 14 14

   * - Rule
     - 1.0
     - 1.1
     - 2.0
   * - The order above (resets asserted under ``test_mode``, then
       ``test_mode`` lowered, then the resets released) leaves shift with the
       tables kept and the port cleared.
     - yes
     - yes
     - yes
   * - ``scan_en``, ``test_mode``, ``rst_n`` and ``ctl_rst_n`` lowered in one
       step, at any phase of ``clk`` and ``ctl_clk``, then both resets held
       low for at least four ``ctl_clk`` cycles and released as in normal
       operation.
     - no: SRAMs may be enabled and written, and ``ctl_ack`` may rise
       without a request
     - yes
     - yes
   * - ``test_mode`` lowered with a reset pin high whose synchronizer has
       sampled it high for two edges (no shift before).
     - yes
     - yes
     - yes

In release 1.1 the synchronizers of the core reset and of the ``ctl_clk``
half's control reset hold test mode after ``test_mode`` falls, so that their
reset pins keep acting directly, until the synchronizer gives what the pin
gives: at the edge where its first stage holds the reset (the second stage
takes the reset at that edge), or, with the pin high, at the second edge
after ``test_mode`` fell where both stages hold it high. So when
``test_mode`` falls in the step that asserts both resets, these two resets
act from that step on without a gap, whatever the shifted synchronizers
held. The ``clk`` half of the control port takes the reset request of the
``ctl_clk`` half, which shift may have left low until the first ``ctl_clk``
edge raises it, so it can leave its reset for up to one ``ctl_clk`` cycle
and three ``clk`` cycles. In that time the core reset keeps it from carrying
out a request or accessing a table, and the control reset clears it again
before the port leaves the reset. In that exit release 1.1 also gives:

- The SRAMs' chip enables stay low from shift to the end of the resets, so
  no table word changes. The SRAM hold term takes the held test mode as well
  as the core reset, so it stays high while one hands over to the other.
- ``ctl_ack``, ``ctl_err`` and ``ctl_irq`` stay 0 without a request: while
  the control reset acts, they are held at 0 from the end of test mode until
  one ``ctl_clk`` edge after the held test mode ends in the ``ctl_clk``
  half, by which edge the reset has cleared the port registers.
- ``ctl_rdata`` is not held at 0 in that window. It may show a shifted value
  until the second ``ctl_clk`` edge after ``test_mode`` falls, as it does
  while ``test_mode`` is 1. Read it only with ``ctl_ack``.
- ``opd_*`` and ``ring_out_*`` may show shifted values until the first
  ``clk`` edge after ``test_mode`` falls, as in test mode, and are cleared
  from that edge on.
- When both resets have ended, the port reads as after the order above:
  ``STATUS`` 0, ``FLAGS`` with only the core-reset flag (0x400), ``READ_SEL``
  0, ``READ_HI`` 0, and a ``LOAD_HI`` before a ``LOAD_LO`` refused.

In release 1.1 a reset asserted in the first two cycles of its clock after
``test_mode`` falls with the pin high acts at once, as in test mode, rather
than two edges later. In release 1.0, ``ctl_ack``, ``ctl_err`` and
``ctl_irq`` follow their registers in every mode.
