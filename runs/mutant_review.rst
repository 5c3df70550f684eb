Mutant review draws
===================

The sign-off's ``mutants`` check draws 30 mutants (and 20 of the control
logic) from a fixed seed. Ten more draws were run for a review, on
release 1.0 (``signoff/opn.toml``) and on the grade (``signoff/opn_1200.toml``,
release 1.1's RTL and bench at 833 ps), each with its own folder::

   signoff run -j 6 signoff/opn.toml --only mutants --seed 2 --out build/signoff/r_mut_s2
   signoff run -j 6 signoff/opn_1200.toml --only mutants --seed 2 --out build/signoff/r_mut_1200_s2
   signoff run -j 3 signoff/CONFIG.toml --only mutants --seed N --out build/signoff/r_mut_CONFIG_sN   # N = 3 to 11

(for release 1.0 the folders are ``r_mut_sN``, for the grade
``r_mut_1200_sN``). They ran on the sources of commits 422d943 (seed 2),
031799f (seeds 3 and 4), 13fda41 (seeds 5 to 7), a1cc1a7 (seeds 8 and
9) and 4d3f9e3 (seeds 10 and 11), four draws side by side in each of the
last two rounds, 7 to 12 minutes each, whose RTL and bench are those of
commit e32dc13. Every draw passed the bars (85% and 70%); the survivors are what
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
   * - 1.0, seed 8
     - 29 of 30
     - 17 of 20
     - 24: ``opn_regfile.sv:24`` bit 0 of the constant 18 inverted in lane
       0's compare of register file 5, so that the reserved code 18 writes
       an entry; 100 (control): ``!refused`` stuck at 1 in table 6's
       ``access``; 109 (control): ``armed_bank`` stuck at 0 in table 1's
       armed-bank compare; 110 (control): ``!refused`` stuck at 1 in table
       7's ``access`` (as seed 6)
   * - 2.0, seed 8
     - 28 of 30
     - 17 of 20
     - 25, 100, 109 and 110 (control): the same; 7: ``opn_reset_sync.sv:31``
       the clearing term ``after & stage2_n & rst_n_in`` stuck at 0 in the
       core reset's ``held``
   * - 1.0, seed 9
     - 29 of 30
     - 18 of 20
     - 9: ``opn_sync.sv:13`` the second stage of flag 8's synchronizer
       stuck at 0; 98 (control): table 1's ``acc_bank == armed_bank``
       stuck at 0; 106 (control): ``test_mode`` stuck at 0 in the hold term
       of table 7's bank 0 (``test_mode | core_rst``), which the core reset
       then holds alone
   * - 2.0, seed 9
     - 29 of 30
     - 16 of 20
     - 9, 98 and 109 (control): the same; 102 (control): the clearing term
       stuck at 0 in the core reset's ``held``, as seed 8; 105 (control):
       ``stage2_n`` stuck at 0 in that term of the port reset's ``held``
   * - 1.0, seed 10
     - 30 of 30
     - 19 of 20
     - 103 (control): table 4's ``acc_bank == armed_bank`` stuck at 0
   * - 2.0, seed 10
     - 29 of 30
     - 19 of 20
     - 103 (control): the same; 5: the clearing term
       ``after & stage2_n & rst_n_in`` inverted in the port reset's ``held``
   * - 1.0, seed 11
     - 30 of 30
     - 20 of 20
     - none
   * - 2.0, seed 11
     - 28 of 30
     - 20 of 20
     - 7: ``~test_mode`` inverted in the port's ``quiet`` (as seed 6); 9:
       the clearing term stuck at 0 in the core reset's ``held`` (as seed 8)

Diagnosis: the bench checks the command tables' refusals only for the
tables and banks that its random runs draw; it never raises one parity flag
alone while it waits for ``ctl_irq``; its exits from test mode at 833 ps
did not meet a shifted 1 in ``ctl_ack`` in the sub-cycle window that the
port's ``quiet`` term masks; and the synchronizers' hold logic is reached
only at the phases its runs draw. Seeds 8 and 9 add two more gaps: the
bench draws code 18 for about 1% of its random source codes (reserved
codes 18 to 30 for 12%), and its runs did not read back an entry of
register file 5 that such a code wrote before it was written again; and in
its ``test_mode`` run,
once the core reset pin is released with ``test_mode`` high, the requests
name bank 1 of tables 0 to 6 and activate bank 1 of tables 2 and 3
(read in ``tb/opn_tb.sv``), so nothing that the bench observes rests on
the ``test_mode`` term of table 7's bank 0. The survivor of table 7's select needs a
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
  ``make check-table-proof-bad`` fails on the eleven distinct table
  survivors above, each on its own table, and on two more faults (finding
  47).
- ``make check-ctl-flags`` (``tests/unit/ctl_flags_tb.sv``): the control
  port alone, each of the eleven flags set on its own must raise
  ``ctl_irq`` within four ``ctl_clk`` cycles, read back alone and let
  ``ctl_irq`` fall once cleared; 11 of 11 on releases 1.0 and 1.1.
  ``make check-ctl-flags-bad`` fails on flags 5, 7 and 8 each cut from its
  synchronizer, as the survivors of seeds 3, 6 and 9 do (finding 48).
- ``make check-ctl-exit`` (``tests/unit/ctl_exit_tb.sv``): release 1.1's
  port alone, with values a shift could leave written into its registers,
  leaves test mode with both reset pins low at 40 phases; ``ctl_ack``,
  ``ctl_err`` and ``ctl_irq`` stay 0 until the control reset pin rises.
  ``make check-ctl-exit-bad`` fails on the survivor of seed 6 in ``quiet``
  (finding 49).
- The grade's six distinct survivors in the reset synchronizers' hold
  logic (seeds 4, 5, 6, 8, 9 and 10) fail the existing reset-continuity proof;
  ``make check-held-proof-bad`` now runs each as a bad copy.
- ``make check-regfile-proof`` (``tests/formal/regfile_props.sv``): a
  register file's write port whose lane code is reserved or "none" writes
  no entry, and one whose code names a source writes the entry of its
  address unless an operand takes that lane directly, from any state after
  the first core reset, every input free (about 1 s). ``make
  check-regfile-proof-bad`` fails on the seed-8 survivor (code 18 writing)
  and on a write to the neighbouring entry (finding 51).
- ``make check-sram-hold-proof`` (``tests/formal/sram_hold_props.sv``):
  on the whole block of releases 1.0 and 1.1, ``test_mode`` = 1 holds the
  chip enable of each of the eighteen SRAMs low whatever every other input
  and register holds (about 11 s each). ``make check-sram-hold-proof-bad``
  fails on the seed-9 survivor in table 7's bank 0 (finding 52).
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
survivors; ten were run. Seeds 8 and 9 still found four kinds of survivor
that the first six had not; seeds 10 and 11 found two new survivors, both
of kinds already answered, and four repeats.
