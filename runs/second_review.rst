Second review: directed runs on the signed-off design
=====================================================

A second reading of the plan raised five cases (review items 16 to 20 in
``doc/design_review.rst``). Each was written as a directed run and run on the
design as signed off, RTL at commit 3da6505, before any change. Four held, and
the RTL was left alone. One, the exit from scan shift, showed that the
specification was too loose. It was fixed in the specification, with no RTL
change. Every directed run was also run on a copy of the RTL that has the
hazard, and failed there (``make check-hazards``).

Bench run ``races``
-------------------

The run has three parts and takes about 4 s in Verilator. Seed 12 is the one
in ``design.json``. Seeds 1 to 6 also passed.

.. code-block:: text

   armed_read: 44 reads answered from the armed bank, 52 refused after the strobe made it run
   armed_read: 44 loads refused by the running bank, 52 written after the strobe made it idle
   activate_race: 64 activations, 64 bank changes seen at the ports, every table in the same cycle
   activate_race: 32 activations taken at a strobe in their flight, 32 at the first after ctl_ack
   reset_race: 86 loads answered and read back, 10 refused by the reset
   reset_race: 85 reads answered, 11 refused by the reset, none left waiting
   races: 436058 core cycles, 7229 control requests, 0 errors, 0 model errors
   BENCH PASS

In the first part the strobe moves one cycle at a time from 0 to 47 cycles
after the request is posted, so each sweep crosses the cycle in which the
access reaches the SRAM. Both outcomes occur, and the model checks each
answer and every operand, so a read that took the fetch's place or a fetch
that lost to a read would show as an error. In the second part the reference
model cannot tell which strobe takes an activation that is in flight. The run
therefore judges the ports alone while activations are in flight. Each
table's words show its bank on its operand port 2 (result C_0 or C_1) and on
the ring tag (0x10 or 0x20). The bank must be the same for all nine tables in
every cycle. It may change only at slot 0, 8 cycles after a strobe, and no
later than the first strobe after ``ctl_ack``. After a core reset the model
judges the ports again. In the third part the core reset moves one cycle at a
time across loads and reads. Every load answered without ``ctl_err`` is read
back through the model's copy of the table.

RTL copies with each hazard
---------------------------

``make check-hazards`` (``tests/cases/hazard_copies.py``) builds each copy
and runs the part aimed at it:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Result
   * - The table judges an access against the banks of the cycle before
     - ``armed_read``
     - FAIL, 2 reads of the armed bank answered with the slot 0 word
   * - The ring table takes the activation one cycle after the others
     - ``activate_race``
     - FAIL, ``tables show banks 1 1 1 1 1 1 1 1 0 in one cycle``
   * - A load is answered when issued, before its SRAM write
     - ``reset_race``
     - FAIL, 2 loads answered as written read back the old word
   * - An insert passes the arriving word on in its unnamed half
     - ``ring``
     - FAIL, ``ring_out`` upper half not zero

The third copy passed at first. The bench's general reset pulse waited a random part
of a cycle, so consecutive offsets sometimes moved the reset by two cycles
and skipped the one cycle in which a reset meets the write. The run now
asserts the reset exactly a whole number of cycles after the request. The
ring run also counts the inserts that name a single word (342 with seed 4).

Scan shift exit
---------------

The scan shift simulation of the routed netlist (``make scan-sim``) was
extended. It now shifts both clocks for the longest chain, and watches for
``ctl_ack`` without a request. After the exit reset it reads
``STATUS`` (0), ``FLAGS`` (0x400), ``READ_SEL`` (0) and ``READ_HI`` (0), and
expects a ``LOAD_HI`` without ``LOAD_LO`` to be refused. With ``+exit=together``
it lowers ``test_mode`` in the same cycle as it asserts both resets, which
the specification now forbids:

.. list-table::
   :header-rows: 1

   * - Exit order
     - Seeds
     - Result
   * - Specified (resets asserted under ``test_mode``, then ``test_mode`` low)
     - 1 to 20
     - PASS, 0 SRAM enables, port cleared, 18 words kept
   * - ``test_mode`` lowered with the resets
     - 1 to 20
     - FAIL in every seed: 4 to 14 SRAM enables, writes in seeds 2, 4 and
       14, a false ``ctl_ack`` in seeds 8, 11, 12, 15 and 20

The writes in the loose order landed in slots that the bench had not loaded,
so the 18 words that it reads back were unchanged. The enables and the false
acknowledgements are enough to fail it. Each new check in the scan bench was
seen to fail once on a copy of the bench that expects a wrong value, skips a
reset or drops the request early. ``make scan-sim-bad``, part of the own
checks of ``make signoff``, runs the loose order and passes only when the
bench fails it.

Not covered
-----------

- While activations are in flight, the second part checks each table's bank
  at the ports, not every operand value.
- The loose scan exit was shown to enable and write SRAMs, but no run showed
  a loaded word being overwritten, because the writes went to other slots.
