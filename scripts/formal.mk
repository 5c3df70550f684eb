# Proofs of the scan exit change's reset synchronizer

# The functional mode's constraints of release 1.1 take the registers that
# hold test mode after it ends as 0. The proof shows they are 0 from the
# fifth (and sixth) edge after test_mode was last 1, from any start state
# and for any reset pin. The bad run proves the same of a copy whose hold
# ends only on a reset, and must fail.
FORMAL_DIR ?= build/formal
HELD_ECO := scan_exit
HELD_RTL := build/eco/$(HELD_ECO)/src/rtl/opn_reset_sync.sv

.PHONY: check-held-proof check-held-proof-bad

define held_prepare
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	@cp tests/formal/held_props.sv tests/formal/held_props.sby $(FORMAL_DIR)/$(1)/
	@cp $(HELD_RTL) $(FORMAL_DIR)/$(1)/opn_reset_sync.sv
endef

define held_run
	@cd $(FORMAL_DIR)/$(1) && timeout 600 sby -f held_props.sby > sby.log 2>&1; echo $$? > sby.status
	@grep -h "Assert failed\|DONE" $(FORMAL_DIR)/$(1)/sby.log | head -3
endef

HELD_BREAK := s/held <= test_mode | (held & stage1_n & .*;/held <= test_mode | (held \& stage1_n);/

check-held-proof:
	@$(MAKE) --no-print-directory build/eco/$(HELD_ECO)/src/patched ECO=$(HELD_ECO) > /dev/null
	$(call held_prepare,held)
	$(call held_run,held)
	@grep -q "DONE (PASS" $(FORMAL_DIR)/held/sby.log && test "$$(cat $(FORMAL_DIR)/held/sby.status)" = 0 \
		|| { echo "check-held-proof: FAIL"; exit 1; }
	@echo "check-held-proof: PASS, held and after are 0 in functional operation"

# The second bad copy is the mutant that survived the bench runs of the
# change's sign-off: the clearing term of held stuck at 1, so that the hold
# ends at the first edge after test mode whatever the synchronizer holds
HELD_MUTANT := s/~(after & stage2_n & rst_n_in)/~(1'b1)/

# The third is the mutant that survived a review draw of the grade's
# mutants (seed 4): stage2_n inverted in the clearing term
HELD_REVIEW_MUTANT := s/~(after \& stage2_n \& rst_n_in)/~(after \& ~stage2_n \& rst_n_in)/

# The fourth is the grade's survivor of the review draw of seed 5:
# test_mode stuck at 1 in after's '~test_mode', so that after stays 0
HELD_REVIEW_MUTANT_AFTER := s/after <= held \& ~test_mode;/after <= held \& ~1'b1;/

# The fifth is the grade's survivor of seed 6: 'after & stage2_n' inverted
# in the clearing term
HELD_REVIEW_MUTANT_TERM := s/~(after \& stage2_n \& rst_n_in)/~(~(after \& stage2_n) \& rst_n_in)/

# The sixth and seventh are the grade's survivors of the review draws of
# seeds 8 and 9: the clearing term 'after & stage2_n & rst_n_in' stuck at 0,
# and stage2_n stuck at 0 in it, so that the hold ends only on a reset
HELD_REVIEW_MUTANT_CLEAR := s/~(after \& stage2_n \& rst_n_in)/~(1'b0)/
HELD_REVIEW_MUTANT_STAGE := s/~(after \& stage2_n \& rst_n_in)/~(after \& 1'b0 \& rst_n_in)/

# The eighth is the grade's survivor of seed 10: the clearing term inverted
HELD_REVIEW_MUTANT_INVERTED := s/~(after \& stage2_n \& rst_n_in)/~(~(after \& stage2_n \& rst_n_in))/

check-held-proof-bad:
	@$(MAKE) --no-print-directory build/eco/$(HELD_ECO)/src/patched ECO=$(HELD_ECO) > /dev/null
	$(call held_prepare,held_bad)
	@sed -i '$(HELD_BREAK)' $(FORMAL_DIR)/held_bad/opn_reset_sync.sv
	@grep -q "held <= test_mode | (held & stage1_n);" $(FORMAL_DIR)/held_bad/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the copy was not changed"; exit 1; }
	$(call held_run,held_bad)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_bad/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on a hold that ends only on a reset"; exit 1; }
	$(call held_prepare,held_mutant)
	@sed -i "$(HELD_MUTANT)" $(FORMAL_DIR)/held_mutant/opn_reset_sync.sv
	@grep -q "~(1'b1)" $(FORMAL_DIR)/held_mutant/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the mutant copy was not changed"; exit 1; }
	$(call held_run,held_mutant)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_mutant/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on the hold that ends at the first edge"; exit 1; }
	$(call held_prepare,held_review)
	@sed -i "$(HELD_REVIEW_MUTANT)" $(FORMAL_DIR)/held_review/opn_reset_sync.sv
	@grep -q "~(after & ~stage2_n & rst_n_in)" $(FORMAL_DIR)/held_review/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the review draw's mutant copy was not changed"; exit 1; }
	$(call held_run,held_review)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_review/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on stage2_n inverted in the clearing term"; exit 1; }
	$(call held_prepare,held_review_after)
	@sed -i "$(HELD_REVIEW_MUTANT_AFTER)" $(FORMAL_DIR)/held_review_after/opn_reset_sync.sv
	@grep -q "after <= held & ~1'b1;" $(FORMAL_DIR)/held_review_after/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the seed-5 mutant copy was not changed"; exit 1; }
	$(call held_run,held_review_after)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_review_after/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on test_mode stuck at 1 in after"; exit 1; }
	$(call held_prepare,held_review_term)
	@sed -i "$(HELD_REVIEW_MUTANT_TERM)" $(FORMAL_DIR)/held_review_term/opn_reset_sync.sv
	@grep -q "~(~(after & stage2_n) & rst_n_in)" $(FORMAL_DIR)/held_review_term/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the seed-6 mutant copy was not changed"; exit 1; }
	$(call held_run,held_review_term)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_review_term/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on 'after & stage2_n' inverted"; exit 1; }
	$(call held_prepare,held_review_clear)
	@sed -i "$(HELD_REVIEW_MUTANT_CLEAR)" $(FORMAL_DIR)/held_review_clear/opn_reset_sync.sv
	@grep -q "held <= test_mode | (held & stage1_n & ~(1'b0));" $(FORMAL_DIR)/held_review_clear/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the seed-8 mutant copy was not changed"; exit 1; }
	$(call held_run,held_review_clear)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_review_clear/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on the clearing term stuck at 0"; exit 1; }
	$(call held_prepare,held_review_stage)
	@sed -i "$(HELD_REVIEW_MUTANT_STAGE)" $(FORMAL_DIR)/held_review_stage/opn_reset_sync.sv
	@grep -q "~(after & 1'b0 & rst_n_in)" $(FORMAL_DIR)/held_review_stage/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the seed-9 mutant copy was not changed"; exit 1; }
	$(call held_run,held_review_stage)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_review_stage/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on stage2_n stuck at 0 in the clearing term"; exit 1; }
	$(call held_prepare,held_review_inverted)
	@sed -i "$(HELD_REVIEW_MUTANT_INVERTED)" $(FORMAL_DIR)/held_review_inverted/opn_reset_sync.sv
	@grep -q "~(~(after & stage2_n & rst_n_in))" $(FORMAL_DIR)/held_review_inverted/opn_reset_sync.sv \
		|| { echo "check-held-proof-bad: FAIL, the seed-10 mutant copy was not changed"; exit 1; }
	$(call held_run,held_review_inverted)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/held_review_inverted/sby.log \
		|| { echo "check-held-proof-bad: FAIL, the proof did not fail on the clearing term inverted"; exit 1; }
	@echo "check-held-proof-bad: the proof fails on a hold that ends only on a reset, on one that ends at the first edge, and on the six review-draw mutants (stage2_n inverted, test_mode stuck at 1 in after, 'after & stage2_n' inverted, the clearing term stuck at 0, stage2_n stuck at 0 in it, the clearing term inverted), as it must"

# Proof of the crossbar's source decode: every lane's valid bit follows the
# source that its code names, and no source for a reserved code. The bad run
# proves the same of a copy with the mutant that survived the bench runs of
# the grade's sign-off at 0.833 ns: bit 2 of lane 13's code stuck at 0 at
# its compare with source 16, so that the reserved code 20 selects source 16.
# The proof passes the clock through the clock gate and covers valid bits,
# not data.
XBAR_FILES := rtl/opn_pkg.sv rtl/opn_clock_gate.sv rtl/opn_xbar.sv
XBAR_MUTANT := s/select\[source\] = lane_src\[lane\] == 5'(source);/select[source] = ((lane == 13 \&\& source == 16) ? (lane_src[lane] \& 5'b11011) : lane_src[lane]) == 5'(source);/

.PHONY: check-xbar-proof check-xbar-proof-bad

define xbar_prepare
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	@cp tests/formal/xbar_props.sv tests/formal/xbar_props.sby $(XBAR_FILES) $(FORMAL_DIR)/$(1)/
endef

define xbar_run
	@cd $(FORMAL_DIR)/$(1) && timeout 900 sby -f xbar_props.sby > sby.log 2>&1; echo $$? > sby.status
	@grep -h "Assert failed\|DONE" $(FORMAL_DIR)/$(1)/sby.log | head -3
endef

check-xbar-proof:
	$(call xbar_prepare,xbar)
	$(call xbar_run,xbar)
	@grep -q "DONE (PASS" $(FORMAL_DIR)/xbar/sby.log && test "$$(cat $(FORMAL_DIR)/xbar/sby.status)" = 0 \
		|| { echo "check-xbar-proof: FAIL"; exit 1; }
	@echo "check-xbar-proof: PASS, every code on every lane selects its source, and a reserved code none"

check-xbar-proof-bad:
	$(call xbar_prepare,xbar_mutant)
	@sed -i "$(XBAR_MUTANT)" $(FORMAL_DIR)/xbar_mutant/opn_xbar.sv
	@grep -q "lane == 13 && source == 16" $(FORMAL_DIR)/xbar_mutant/opn_xbar.sv \
		|| { echo "check-xbar-proof-bad: FAIL, the mutant copy was not changed"; exit 1; }
	$(call xbar_run,xbar_mutant)
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/xbar_mutant/sby.log \
		|| { echo "check-xbar-proof-bad: FAIL, the proof did not fail on the reserved code 20 selecting source 16"; exit 1; }
	@echo "check-xbar-proof-bad: the proof fails on the reserved code 20 selecting source 16 on lane 13, as it must"

# Proof of the command tables' access check: on each of the nine tables, an
# access to the running bank or a load into the armed bank is refused
# (rsp_err) and neither writes a word nor returns one, and an accepted
# access writes, or returns the last accepted load of its bank and slot,
# against a reference of the bank state (tests/formal/table_props.sv). The
# bad runs prove the same of copies with one fault each, on the table named
# after the colon, and must fail there: the mutants that survived review
# draws of the sign-off's mutants (seed 2: '!refused' stuck at 1 in table
# 2's access; seed 3: acc_bank inverted in table 3's armed-bank compare;
# seed 4: table 7 selected with bit 3 of acc_table stuck at 0, and table 4's
# armed-bank compare inverted; seed 6: acc_bank stuck at 1 in table 1's
# armed-bank compare, '!refused' stuck at 1 in table 7's access; seed 7:
# table 8's armed-bank compare stuck at 1; seed 8: '!refused' stuck at 1 in
# table 6's access, armed_bank stuck at 0 in table 1's armed-bank compare;
# seed 9: that compare stuck at 0 on table 1; seed 10: the same on table
# 4), and two more faults (refused loads writing
# on every table; the armed-bank refusal dropped on table 2). The seed-2
# copy must still pass on table 3, which it leaves unchanged.
TABLE_FILES := rtl/opn_pkg.sv rtl/opn_clock_gate.sv rtl/opn_sram.sv rtl/opn_cmd_table.sv
TABLE_IDS := 0 1 2 3 4 5 6 7 8
TABLE_MUTANTS := survivor_s2:2 bank_inverted_s3:3 table_bit3_s4:7 compare_inverted_s4:4 \
	bank_stuck_s6:1 refused_stuck_s6:7 compare_stuck_s7:8 refused_stuck_s8:6 armed_bank_stuck_s8:1 \
	compare_stuck0_s9:1 compare_stuck0_s10:4 refused_load_writes:2 armed_refusal:2
TABLE_MUTANT_survivor_s2 := s/assign access\[bank\] = selected \&\& !refused \&\& acc_bank == 1'(bank);/assign access[bank] = selected \&\& (TABLE_ID == 2 || !refused) \&\& acc_bank == 1'(bank);/
TABLE_MUTANT_bank_inverted_s3 := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& ((TABLE_ID == 3 ? ~acc_bank : acc_bank) == armed_bank));/
TABLE_MUTANT_table_bit3_s4 := s/assign selected = acc_valid \&\& acc_table == 4'(TABLE_ID);/assign selected = acc_valid \&\& (TABLE_ID == 7 ? (acc_table \& 4'b0111) : acc_table) == 4'(TABLE_ID);/
TABLE_MUTANT_compare_inverted_s4 := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& (TABLE_ID == 4 ? acc_bank != armed_bank : acc_bank == armed_bank));/
TABLE_MUTANT_bank_stuck_s6 := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& ((TABLE_ID == 1 ? 1'b1 : acc_bank) == armed_bank));/
TABLE_MUTANT_refused_stuck_s6 := s/assign access\[bank\] = selected \&\& !refused \&\& acc_bank == 1'(bank);/assign access[bank] = selected \&\& (TABLE_ID == 7 || !refused) \&\& acc_bank == 1'(bank);/
TABLE_MUTANT_compare_stuck_s7 := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& (TABLE_ID == 8 || acc_bank == armed_bank));/
TABLE_MUTANT_refused_stuck_s8 := s/assign access\[bank\] = selected \&\& !refused \&\& acc_bank == 1'(bank);/assign access[bank] = selected \&\& (TABLE_ID == 6 || !refused) \&\& acc_bank == 1'(bank);/
TABLE_MUTANT_armed_bank_stuck_s8 := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& acc_bank == (TABLE_ID == 1 ? 1'b0 : armed_bank));/
TABLE_MUTANT_compare_stuck0_s9 := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& TABLE_ID != 1 \&\& acc_bank == armed_bank);/
TABLE_MUTANT_compare_stuck0_s10 := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& TABLE_ID != 4 \&\& acc_bank == armed_bank);/
TABLE_MUTANT_refused_load_writes := s/assign bank_we\[bank\] = access\[bank\] \& acc_write;/assign bank_we[bank] = (selected \&\& acc_bank == 1'(bank)) \& acc_write;/
TABLE_MUTANT_armed_refusal := s/|| (acc_write \&\& armed \&\& acc_bank == armed_bank);/|| (acc_write \&\& armed \&\& acc_bank == armed_bank \&\& TABLE_ID != 2);/

.PHONY: check-table-proof check-table-proof-bad

# Shell: run task tID in folder DIR, print and keep its verdict (PASS, FAIL,
# or NONE where the run gave none)
TABLE_RUN = table_run() { ( cd $$1 && timeout 600 sby -f table_props.sby t$$2 > sby_t$$2.log 2>&1; \
	status=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' sby_t$$2.log | tail -1); \
	echo "$${status:-NONE}" > t$$2.status; echo "$$1 table $$2: $${status:-no verdict}" ); }

check-table-proof:
	@rm -rf $(FORMAL_DIR)/table && mkdir -p $(FORMAL_DIR)/table
	@cp tests/formal/table_props.sv tests/formal/table_props.sby $(TABLE_FILES) $(FORMAL_DIR)/table/
	@$(TABLE_RUN); failed=0; for id in $(TABLE_IDS); do table_run $(FORMAL_DIR)/table $$id; \
		[ "$$(cat $(FORMAL_DIR)/table/t$$id.status)" = PASS ] || failed=1; done; \
		[ $$failed -eq 0 ] || { echo "check-table-proof: FAIL"; exit 1; }
	@echo "check-table-proof: PASS, every table refuses the running bank and loads into the armed bank, and keeps its words"

check-table-proof-bad:
	@for pair in $(TABLE_MUTANTS); do mutant=$${pair%%:*}; \
		rm -rf $(FORMAL_DIR)/table_$$mutant && mkdir -p $(FORMAL_DIR)/table_$$mutant && \
		cp tests/formal/table_props.sv tests/formal/table_props.sby $(TABLE_FILES) $(FORMAL_DIR)/table_$$mutant/ \
		|| exit 1; done
	@sed -i "$(TABLE_MUTANT_survivor_s2)" $(FORMAL_DIR)/table_survivor_s2/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_bank_inverted_s3)" $(FORMAL_DIR)/table_bank_inverted_s3/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_table_bit3_s4)" $(FORMAL_DIR)/table_table_bit3_s4/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_compare_inverted_s4)" $(FORMAL_DIR)/table_compare_inverted_s4/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_bank_stuck_s6)" $(FORMAL_DIR)/table_bank_stuck_s6/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_refused_stuck_s6)" $(FORMAL_DIR)/table_refused_stuck_s6/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_compare_stuck_s7)" $(FORMAL_DIR)/table_compare_stuck_s7/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_refused_stuck_s8)" $(FORMAL_DIR)/table_refused_stuck_s8/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_armed_bank_stuck_s8)" $(FORMAL_DIR)/table_armed_bank_stuck_s8/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_compare_stuck0_s9)" $(FORMAL_DIR)/table_compare_stuck0_s9/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_compare_stuck0_s10)" $(FORMAL_DIR)/table_compare_stuck0_s10/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_refused_load_writes)" $(FORMAL_DIR)/table_refused_load_writes/opn_cmd_table.sv
	@sed -i "$(TABLE_MUTANT_armed_refusal)" $(FORMAL_DIR)/table_armed_refusal/opn_cmd_table.sv
	@for pair in $(TABLE_MUTANTS); do mutant=$${pair%%:*}; \
		if cmp -s rtl/opn_cmd_table.sv $(FORMAL_DIR)/table_$$mutant/opn_cmd_table.sv; then \
			echo "check-table-proof-bad: FAIL, the copy $$mutant was not changed"; exit 1; fi; done
	@$(TABLE_RUN); failed=0; \
		for pair in $(TABLE_MUTANTS); do mutant=$${pair%%:*}; id=$${pair##*:}; \
			table_run $(FORMAL_DIR)/table_$$mutant $$id; \
			[ "$$(cat $(FORMAL_DIR)/table_$$mutant/t$$id.status)" = FAIL ] \
			|| { echo "check-table-proof-bad: the proof did not fail on $$mutant"; failed=1; }; done; \
		table_run $(FORMAL_DIR)/table_survivor_s2 3; \
		[ "$$(cat $(FORMAL_DIR)/table_survivor_s2/t3.status)" = PASS ] \
			|| { echo "check-table-proof-bad: the seed-2 copy did not pass on table 3, where it changes nothing"; failed=1; }; \
		[ $$failed -eq 0 ] || { echo "check-table-proof-bad: FAIL"; exit 1; }
	@echo "check-table-proof-bad: the proof fails on each of the thirteen faults, as it must, and the seed-2 copy passes on table 3"

# Proofs on the control port's table access bus (tests/formal/access_props.sv),
# on the port of releases 1.0 and 1.1, in functional mode with every other
# input free, from the end of the first control reset. The control reset pin
# is free after that reset, and every pulse is at least as long as the
# Resets section of the interface document asks. Each release is proved
# three times:
# - prove, prove_eco: at least three clk edges between two ctl_clk edges,
#   pulses of two ctl_clk edges, back to back;
# - single, single_eco: both clocks free (either may slow down or stop),
#   pulses of two ctl_clk edges, each begun while the ctl_clk half is out of
#   reset;
# - slow, slow_eco: three or four ctl_clk edges between two clk edges (clk
#   at 31 ns or 37 ns with ctl_clk at 10 ns), pulses of eleven ctl_clk edges
#   (two ctl_clk cycles plus three clk cycles), back to back.
# The properties:
# - upper_equal: the survivor of the review draw of seed 7 ('issue'
#   inverted as the condition of acc_upper's update) is equivalent where the
#   tables read acc_upper, since acc_upper equals the mutant's register in
#   every cycle with acc_valid;
# - table_number: in such a cycle acc_table never names a table above the
#   last, so the survivor of seed 4 in table 7's select never meets the
#   number that it mistakes for 7;
# - no_stale_ack: every ctl_ack answers the request that the port took last,
#   after the last control reset, with the core's answer to that request;
# - no_stale_carry: the core never carries out a request taken before a
#   core half reset that has begun;
# - no_take_in_reset: the port takes no request while the core half is in
#   reset, or before the core half has been in reset since the pin;
# - no_early_drop: the port drops a request without an answer only while
#   the core half is in reset or once a core half reset has begun since the
#   request was taken.
# Each bad run proves the one property named, of a copy of the port, with
# the clocks of prove: acc_upper taking request_wdata[2:1] in either release
# (upper_equal), a decode that lets table number 9 through (table_number),
# and three copies that restore the old reset structure. The core half
# taking the pin directly must fail no_stale_carry, the ctl_clk half leaving
# its reset with the pin must fail no_take_in_reset, and request_level
# cleared at the first reset edge must fail no_early_drop. The last copy
# must fail no_early_drop under single and slow as well.
ACCESS_FILES := opn_pkg.sv opn_sync.sv opn_reset_sync.sv opn_clock_gate.sv opn_ctl.sv
ACCESS_ECO_RTL = $(FORMAL_DIR)/access_eco/rtl
ACCESS_UPPER_BREAK := s/acc_upper <= request_wdata\[1:0\];/acc_upper <= request_wdata[2:1];/
ACCESS_DECODE_BREAK := s/(ctl_wdata\[27:24\] < 4'(TABLES))/(ctl_wdata[27:24] <= 4'(TABLES))/
ACCESS_DIRECT_BREAK := s/\.d   (port_reset_req),/.d   (!ctl_rst_n),/
ACCESS_NO_WAIT_BREAK := s/assign ctl_rst = pin_rst || .*;/assign ctl_rst = pin_rst;/
ACCESS_LEVEL_BREAK := s/if (test_mode || port_reset_seen) begin/if (1'b1) begin/

.PHONY: check-access-proof check-access-proof-bad

# Release 1.1's port, patched here from the scan exit change's RTL patch
# alone, so that the bench's patch has no part in the proof
define access_patch
	@rm -rf $(FORMAL_DIR)/access_eco && mkdir -p $(FORMAL_DIR)/access_eco && cp -r rtl $(FORMAL_DIR)/access_eco/
	@patch -s -p1 -d $(FORMAL_DIR)/access_eco -F0 --no-backup-if-mismatch -i $(abspath eco/scan_exit/rtl.patch) \
		|| { echo "$(1): FAIL, eco/scan_exit/rtl.patch does not apply"; exit 1; }
endef

# $(1) folder, $(2) RTL folder
define access_prepare
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	@cp tests/formal/access_props.sv tests/formal/access_props.sby $(addprefix $(2)/,$(ACCESS_FILES)) $(FORMAL_DIR)/$(1)/
endef

# $(1) folder, $(2) task; keeps PASS, FAIL or NONE in $(1)/$(2).status and
# the names of the failed properties in $(1)/$(2).failed
define access_run
	@cd $(FORMAL_DIR)/$(1) && timeout 600 sby -f access_props.sby $(2) > sby_$(2).log 2>&1; \
		status=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' sby_$(2).log | tail -1); \
		echo "$${status:-NONE}" > $(2).status; \
		sed -n 's/.*Assert failed in access_props: \([a-z_]*\).*/\1/p' sby_$(2).log | sort -u > $(2).failed; \
		echo "$(FORMAL_DIR)/$(1) $(2): $${status:-no verdict} $$(cat $(2).failed | tr '\n' ' ')"
endef

# $(1) folder, $(2) RTL folder, $(3) sed expression, $(4) text that the
# changed copy must hold
define access_break
	$(call access_prepare,$(1),$(2))
	@sed -i "$(3)" $(FORMAL_DIR)/$(1)/opn_ctl.sv
	@! cmp -s $(2)/opn_ctl.sv $(FORMAL_DIR)/$(1)/opn_ctl.sv && grep -qF "$(4)" $(FORMAL_DIR)/$(1)/opn_ctl.sv \
		|| { echo "check-access-proof-bad: FAIL, the copy in $(1) was not changed"; exit 1; }
endef

check-access-proof:
	$(call access_patch,check-access-proof)
	$(call access_prepare,access_1_0,rtl)
	$(call access_prepare,access_1_1,$(ACCESS_ECO_RTL))
	$(call access_run,access_1_0,prove)
	$(call access_run,access_1_0,single)
	$(call access_run,access_1_0,slow)
	$(call access_run,access_1_1,prove_eco)
	$(call access_run,access_1_1,single_eco)
	$(call access_run,access_1_1,slow_eco)
	@failed=0; \
		for run in access_1_0/prove access_1_0/single access_1_0/slow \
			access_1_1/prove_eco access_1_1/single_eco access_1_1/slow_eco; do \
			test "$$(cat $(FORMAL_DIR)/$$run.status)" = PASS || { echo "check-access-proof: $$run did not pass"; failed=1; }; done; \
		[ $$failed -eq 0 ] || { echo "check-access-proof: FAIL"; exit 1; }
	@echo "check-access-proof: PASS, on releases 1.0 and 1.1 with the control reset pin free, at fast, free and slow clocks, the access bus matches the seed-7 mutant and names a table, and no request or answer outlives a control reset"

# Folder, task and property of each bad run
ACCESS_BAD_RUNS := access_upper_1_0:upper_equal:upper_equal access_upper_1_1:upper_equal_eco:upper_equal \
	access_decode:table_number:table_number access_direct:no_stale_carry:no_stale_carry \
	access_no_wait:no_take_in_reset:no_take_in_reset access_level:no_early_drop:no_early_drop \
	access_level:single:no_early_drop access_level:slow:no_early_drop

check-access-proof-bad:
	$(call access_patch,check-access-proof-bad)
	$(call access_break,access_upper_1_0,rtl,$(ACCESS_UPPER_BREAK),acc_upper <= request_wdata[2:1];)
	$(call access_break,access_upper_1_1,$(ACCESS_ECO_RTL),$(ACCESS_UPPER_BREAK),acc_upper <= request_wdata[2:1];)
	$(call access_break,access_decode,rtl,$(ACCESS_DECODE_BREAK),(ctl_wdata[27:24] <= 4'(TABLES)))
	$(call access_break,access_direct,rtl,$(ACCESS_DIRECT_BREAK),.d   (!ctl_rst_n))
	$(call access_break,access_no_wait,rtl,$(ACCESS_NO_WAIT_BREAK),assign ctl_rst = pin_rst;)
	$(call access_break,access_level,rtl,$(ACCESS_LEVEL_BREAK),if (1'b1) begin)
	$(call access_run,access_upper_1_0,upper_equal)
	$(call access_run,access_upper_1_1,upper_equal_eco)
	$(call access_run,access_decode,table_number)
	$(call access_run,access_direct,no_stale_carry)
	$(call access_run,access_no_wait,no_take_in_reset)
	$(call access_run,access_level,no_early_drop)
	$(call access_run,access_level,single)
	$(call access_run,access_level,slow)
	@failed=0; \
		for run in $(ACCESS_BAD_RUNS); do folder=$${run%%:*}; task=$${run#*:}; task=$${task%%:*}; property=$${run##*:}; \
			{ test "$$(cat $(FORMAL_DIR)/$$folder/$$task.status)" = FAIL \
				&& grep -qx $$property $(FORMAL_DIR)/$$folder/$$task.failed; } \
			|| { echo "check-access-proof-bad: $$folder/$$task did not fail on $$property"; failed=1; }; done; \
		[ $$failed -eq 0 ] || { echo "check-access-proof-bad: FAIL"; exit 1; }
	@echo "check-access-proof-bad: the proof fails on acc_upper taking request_wdata[2:1] in releases 1.0 and 1.1 (upper_equal), on a decode that lets table 9 through (table_number), on the core half taking the pin directly (no_stale_carry), on the ctl_clk half leaving its reset with the pin (no_take_in_reset) and on request_level cleared at once (no_early_drop, also at free and slow clocks), as it must"

# Proof of the operand register files' write ports
# (tests/formal/regfile_props.sv): a write port whose lane code is reserved
# or "none" writes no entry, and one whose code names a source writes the
# entry of its address unless an operand takes that lane directly; from any
# start state after the first core reset, every input free. The bad runs:
# the survivor of the review draw of seed 8 (bit 0 of the constant 18
# inverted in lane 0's compare, so that code 18 writes) must fail
# reserved_writes_nothing, and a copy that writes the neighbouring entry
# must fail named_writes_its_entry.
REGFILE_FILES := rtl/opn_pkg.sv rtl/opn_clock_gate.sv rtl/opn_regfile.sv
REGFILE_MUTANT := s/assign lane_named\[0\] = cmd\[4:0\] < 5'(SOURCES);/assign lane_named[0] = cmd[4:0] < 5'(SOURCES ^ 1);/
REGFILE_BREAK := s/(wr_addr_q\[port\] == 3'(entry))/(wr_addr_q[port] == 3'(entry ^ 1))/

.PHONY: check-regfile-proof check-regfile-proof-bad

# $(1) folder, $(2) name of the bench's top-level module, $(3) files; then
# run $(1) with the proof file $(2).sby, keeping the verdict in
# $(1)/status and the names of the failed properties in $(1)/failed
define proof_prepare
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	@cp tests/formal/$(2).sv tests/formal/$(2).sby $(3) $(FORMAL_DIR)/$(1)/
endef

define proof_run
	@cd $(FORMAL_DIR)/$(1) && timeout 600 sby -f $(2).sby > sby.log 2>&1; \
		status=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' sby.log | tail -1); \
		echo "$${status:-NONE}" > status; \
		sed -n 's/.*Assert failed in [a-z_]*: \([][a-z_0-9.]*\).*/\1/p' sby.log | sort -u > failed; \
		echo "$(FORMAL_DIR)/$(1): $${status:-no verdict} $$(cat failed | tr '\n' ' ')"
endef

check-regfile-proof:
	$(call proof_prepare,regfile,regfile_props,$(REGFILE_FILES))
	$(call proof_run,regfile,regfile_props)
	@test "$$(cat $(FORMAL_DIR)/regfile/status)" = PASS || { echo "check-regfile-proof: FAIL"; exit 1; }
	@echo "check-regfile-proof: PASS, a reserved lane code writes no entry and a named one writes its entry"

check-regfile-proof-bad:
	$(call proof_prepare,regfile_mutant,regfile_props,$(REGFILE_FILES))
	@sed -i "$(REGFILE_MUTANT)" $(FORMAL_DIR)/regfile_mutant/opn_regfile.sv
	@grep -qF "5'(SOURCES ^ 1)" $(FORMAL_DIR)/regfile_mutant/opn_regfile.sv \
		|| { echo "check-regfile-proof-bad: FAIL, the mutant copy was not changed"; exit 1; }
	$(call proof_prepare,regfile_address,regfile_props,$(REGFILE_FILES))
	@sed -i "$(REGFILE_BREAK)" $(FORMAL_DIR)/regfile_address/opn_regfile.sv
	@grep -qF "3'(entry ^ 1)" $(FORMAL_DIR)/regfile_address/opn_regfile.sv \
		|| { echo "check-regfile-proof-bad: FAIL, the address copy was not changed"; exit 1; }
	$(call proof_run,regfile_mutant,regfile_props)
	$(call proof_run,regfile_address,regfile_props)
	@{ test "$$(cat $(FORMAL_DIR)/regfile_mutant/status)" = FAIL \
		&& grep -q "reserved_writes_nothing" $(FORMAL_DIR)/regfile_mutant/failed; } \
		|| { echo "check-regfile-proof-bad: FAIL, the proof did not fail on code 18 writing"; exit 1; }
	@{ test "$$(cat $(FORMAL_DIR)/regfile_address/status)" = FAIL \
		&& grep -q "named_writes_its_entry" $(FORMAL_DIR)/regfile_address/failed; } \
		|| { echo "check-regfile-proof-bad: FAIL, the proof did not fail on the neighbouring entry written"; exit 1; }
	@echo "check-regfile-proof-bad: the proof fails on the seed-8 survivor (code 18 writes) and on a write to the neighbouring entry, as it must"

# Proof, on the whole block of release 1.0 and of release 1.1, that
# test_mode = 1 holds the chip enable of each of the eighteen SRAMs low,
# whatever every other input and register holds
# (tests/formal/sram_hold_props.sv, bound into the top). The bad run is the
# survivor of the review draws of seed 9: table 7's bank 0 held by the core
# reset alone, test_mode stuck at 0 in its hold term; it must fail.
SRAM_HOLD_FILES = $(addprefix $(1)/,opn_pkg.sv opn_sync.sv opn_reset_sync.sv opn_clock_gate.sv opn_sram.sv \
	opn_cmd_table.sv opn_ctl.sv opn_regfile.sv opn_result_in.sv opn_ring_station.sv opn_xbar.sv opn.sv)
SRAM_HOLD_MUTANT := s/      .hold    (hold),/      .hold    (TABLE_ID == 7 \&\& bank == 0 ? core_rst : hold),/

.PHONY: check-sram-hold-proof check-sram-hold-proof-bad

check-sram-hold-proof:
	@$(MAKE) --no-print-directory build/eco/scan_exit/src/patched ECO=scan_exit > /dev/null
	$(call proof_prepare,sram_hold_1_0,sram_hold_props,$(call SRAM_HOLD_FILES,rtl))
	$(call proof_prepare,sram_hold_1_1,sram_hold_props,$(call SRAM_HOLD_FILES,build/eco/scan_exit/src/rtl))
	$(call proof_run,sram_hold_1_0,sram_hold_props)
	$(call proof_run,sram_hold_1_1,sram_hold_props)
	@test "$$(cat $(FORMAL_DIR)/sram_hold_1_0/status)" = PASS && test "$$(cat $(FORMAL_DIR)/sram_hold_1_1/status)" = PASS \
		|| { echo "check-sram-hold-proof: FAIL"; exit 1; }
	@echo "check-sram-hold-proof: PASS, test_mode holds all eighteen SRAMs on releases 1.0 and 1.1"

check-sram-hold-proof-bad:
	$(call proof_prepare,sram_hold_mutant,sram_hold_props,$(call SRAM_HOLD_FILES,rtl))
	@sed -i "$(SRAM_HOLD_MUTANT)" $(FORMAL_DIR)/sram_hold_mutant/opn_cmd_table.sv
	@grep -qF "TABLE_ID == 7 && bank == 0 ? core_rst : hold" $(FORMAL_DIR)/sram_hold_mutant/opn_cmd_table.sv \
		|| { echo "check-sram-hold-proof-bad: FAIL, the mutant copy was not changed"; exit 1; }
	$(call proof_run,sram_hold_mutant,sram_hold_props)
	@{ test "$$(cat $(FORMAL_DIR)/sram_hold_mutant/status)" = FAIL \
		&& grep -q "sram_held" $(FORMAL_DIR)/sram_hold_mutant/failed; } \
		|| { echo "check-sram-hold-proof-bad: FAIL, the proof did not fail on table 7's bank 0 held by the core reset alone"; exit 1; }
	@echo "check-sram-hold-proof-bad: the proof fails on the seed-9 survivor, table 7's bank 0 held by the core reset alone, as it must"
