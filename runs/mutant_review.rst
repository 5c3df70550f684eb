Mutant review draws
===================

The sign-off's ``mutants`` check draws 30 mutants (and 20 of the control
logic) from a fixed seed. Six more draws were run for a review, on
release 1.0 (``signoff/opn.toml``) and on the grade (``signoff/opn_1200.toml``,
release 1.1's RTL and bench at 833 ps), each with its own folder::

   signoff run -j 6 signoff/opn.toml --only mutants --seed 2 --out build/signoff/r_mut_s2
   signoff run -j 6 signoff/opn_1200.toml --only mutants --seed 2 --out build/signoff/r_mut_1200_s2
   signoff run -j 3 signoff/CONFIG.toml --only mutants --seed N --out build/signoff/r_mut_CONFIG_sN   # N = 3 to 7

They ran on the sources of commits 422d943 (seed 2), 031799f (seeds 3 and
4) and 13fda41 (seeds 5 to 7), whose RTL and bench are those of commit
e32dc13. Every draw passed the bars (85% and 70%); the survivors are what
they found.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - 1.0, seed 2
     - 29 of 30
     - 20 of 20
     - 24: ``opn_cmd_table.sv:112`` ``!refused`` stuck at 1 in table 2's
       ``access``
   * - 2.0, seed 2
     - 29 of 30
     - 20 of 20
     - 25: the same
   * - 1.0, seed 3
     - 28 of 30
     - 20 of 20
     - 2: ``opn_cmd_table.sv:107`` ``acc_bank`` inverted in ``acc_bank ==
       armed_bank`` of table 3's ``refused``; 5: ``opn_sync.sv:14``
       ``stage1`` stuck at 0 in the logic of ``stage2`` of flag 5's
       synchronizer in ``u_ctl``
   * - 2.0, seed 3
     - 28 of 30
     - 20 of 20
     - 2 and 5: the same
   * - 1.0, seed 4
     - 29 of 30
     - 19 of 20
     - 27: ``opn_cmd_table.sv:102`` bit 3 of ``acc_table`` stuck at 0 in
       table 7's ``selected``; 96 (control): ``acc_bank == armed_bank``
       inverted in table 4's ``refused``
   * - 2.0, seed 4
     - 28 of 30
     - 19 of 20
     - 29 and 96: the same; 0: ``opn_reset_sync.sv:31`` ``stage2_n``
       inverted in ``after & stage2_n`` of the port's ``held``
   * - 1.0, seed 5
     - 30 of 30
     - 20 of 20
     - none
   * - 2.0, seed 5
     - 30 of 30
     - 19 of 20
     - 100 (control): ``opn_reset_sync.sv:32`` ``test_mode`` stuck at 1 in
       ``~test_mode`` of the core reset's ``after``
   * - 1.0, seed 6
     - 29 of 30
     - 19 of 20
     - 6: ``opn_sync.sv:14`` the reset condition inverted in the logic of
       flag 7's second stage; 20: ``acc_bank`` stuck at 1 in table 1's
       armed-bank compare; 97 (control): ``!refused`` stuck at 1 in table
       7's ``access``
   * - 2.0, seed 6
     - 27 of 30
     - 18 of 20
     - 6, 20 and 98 (control): the same; 7: ``after & stage2_n`` inverted
       in the core reset's ``held``; 109 (control): ``opn_ctl.sv:209``
       ``~test_mode`` inverted in the port's ``quiet``
   * - 1.0, seed 7
     - 30 of 30
     - 18 of 20
     - 101 (control): table 8's ``acc_bank == armed_bank`` stuck at 1; 107
       (control): ``opn_ctl.sv:376`` ``issue`` inverted as the condition of
       ``acc_upper``'s update
   * - 2.0, seed 7
     - 30 of 30
     - 18 of 20
     - 102 and 108 (control): the same

Diagnosis: the bench checks the command tables' refusals only for the
tables and banks that its random runs draw; it never raises one parity flag
alone while it waits for ``ctl_irq``; its exits from test mode at 833 ps
did not meet a shifted 1 in ``ctl_ack`` in the sub-cycle window that the
port's ``quiet`` term masks; and the synchronizers' hold logic is reached
only at the phases its runs draw. The survivor of table 7's select needs a
table number above 8 on the access bus, which the control port's decode is
meant never to issue (proven by ``make check-access-proof`` below, with
the control reset held after its first reset); the mutant is then equivalent at
the top level, but not in the table.

What answers them (no change to the design or the bench):

- ``make check-table-proof`` (``tests/formal/table_props.sv``): on each of
  the nine tables, against a reference of the bank state, an access to the
  running bank or a load into the armed bank is refused and neither writes
  nor returns a word, and an accepted access writes, or returns the last
  accepted load of its bank and slot; nine proofs, 31 s.
  ``make check-table-proof-bad`` fails on the seven table survivors above,
  each on its own table, and on two more faults (finding 47).
- ``make check-ctl-flags`` (``tests/unit/ctl_flags_tb.sv``): the control
  port alone, each of the eleven flags set on its own must raise
  ``ctl_irq`` within four ``ctl_clk`` cycles, read back alone and let
  ``ctl_irq`` fall once cleared; 11 of 11 on releases 1.0 and 1.1.
  ``make check-ctl-flags-bad`` fails on flags 5 and 7 each cut from its
  synchronizer, as the survivors of seeds 3 and 6 do (finding 48).
- ``make check-ctl-exit`` (``tests/unit/ctl_exit_tb.sv``): release 1.1's
  port alone, with values a shift could leave written into its registers,
  leaves test mode with both reset pins low at 40 phases; ``ctl_ack``,
  ``ctl_err`` and ``ctl_irq`` stay 0 until the control reset pin rises.
  ``make check-ctl-exit-bad`` fails on the survivor of seed 6 in ``quiet``
  (finding 49).
- The grade's three survivors in the reset synchronizers' hold logic (seeds
  4, 5 and 6) fail the existing reset-continuity proof; ``make
  check-held-proof-bad`` now runs each as a bad copy.
- ``make check-access-proof`` (``tests/formal/access_props.sv``): the
  survivor of seed 7, ``issue`` inverted as the condition of
  ``acc_upper``'s update (both releases), is proven equivalent where the
  tables can see it: the port's ``acc_upper`` equals the mutant's register
  in every cycle with ``acc_valid``, with both clocks free, on the port of
  releases 1.0 and 1.1, under one assumption: the control reset pin stays
  high after the first reset. With the pin free the proof fails on a
  control reset that drops a request in flight (the ``clk`` side issues
  the old operation with the next request's word), the case whose load
  the interface leaves open. ``make check-access-proof-bad`` fails on a
  copy of each release whose ``acc_upper`` takes ``request_wdata[2:1]``,
  and with the pin free (finding 50). The same proof shows that
  ``acc_table`` names no table above 8 in a cycle with ``acc_valid``
  (property ``table_number``), which makes the seed-4 survivor in table
  7's select equivalent at the top level under the same assumption; a
  copy whose decode lets table 9 through fails it.

The sign-off's own draw (without ``--seed``) is unchanged by this: its
figures stay those of ``runs/signoff.csv``. Other draws may find more
survivors; six were run.
