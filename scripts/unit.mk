# Unit bench of the control port's status flags and ctl_irq

# tests/unit/ctl_flags_tb.sv drives opn_ctl alone: each of the eleven flags
# set on its own must raise ctl_irq within four ctl_clk cycles, read back
# alone in FLAGS, and let ctl_irq fall once a write of 1 clears it. It runs
# on the control port of release 1.0 and on that of release 1.1 (the grade's
# too). The bad runs build copies of release 1.0's port with one flag cut
# from its synchronizer, as the mutants that survived review draws of the
# sign-off's mutants, and must fail on that flag.
UNIT_DIR ?= build/unit
# Patched copy of release 1.1
UNIT_ECO_DIR ?= build/eco/scan_exit
UNIT_ECO_RTL = $(UNIT_ECO_DIR)/src/rtl
UNIT_CTL_FILES = $(1)/opn_pkg.sv $(1)/opn_sync.sv $(1)/opn_reset_sync.sv $(1)/opn_clock_gate.sv $(1)/opn_ctl.sv
UNIT_VERILATOR := verilator --binary --timing --top-module ctl_flags_tb -Wno-fatal -Wno-lint -Wno-style -j 4
# The bad copies cut one flag from its synchronizer's output, as the review
# draws' survivors do: flag 5 (seed 3: its first stage stuck at 0 in the
# second stage's logic), flag 7 (seed 6: the reset condition inverted in
# its second stage, which then holds 0 outside the reset) and flag 8 (seed
# 9: its second stage stuck at 0)
UNIT_FLAG_MUTANT = s/      .d   (flags\[flag\]),/      .d   (flag == $(1) ? 1'b0 : flags[flag]),/

.PHONY: check-ctl-flags check-ctl-flags-bad

# A copy of release 1.0's port with flag $(1) cut from its synchronizer,
# whose bench run must fail on that flag
define unit_bad
	@rm -rf $(UNIT_DIR)/ctl_flags_cut$(1)_src && mkdir -p $(UNIT_DIR)/ctl_flags_cut$(1)_src
	@cp $(call UNIT_CTL_FILES,rtl) $(UNIT_DIR)/ctl_flags_cut$(1)_src/
	@sed -i "$(call UNIT_FLAG_MUTANT,$(1))" $(UNIT_DIR)/ctl_flags_cut$(1)_src/opn_ctl.sv
	@grep -q "flag == $(1) ? 1'b0" $(UNIT_DIR)/ctl_flags_cut$(1)_src/opn_ctl.sv \
		|| { echo "check-ctl-flags-bad: FAIL, the copy for flag $(1) was not changed"; exit 1; }
	$(call unit_run,$(UNIT_DIR)/ctl_flags_cut$(1),$(call UNIT_CTL_FILES,$(UNIT_DIR)/ctl_flags_cut$(1)_src))
	@if [ "$$(cat $(UNIT_DIR)/ctl_flags_cut$(1)/status)" = 0 ] \
		|| ! grep -q "^CTL FLAGS FAIL" $(UNIT_DIR)/ctl_flags_cut$(1)/run.log \
		|| ! grep -q "after setting flag $(1)$$" $(UNIT_DIR)/ctl_flags_cut$(1)/run.log; then \
		echo "check-ctl-flags-bad: FAIL, the bench did not fail on flag $(1) cut from its synchronizer"; exit 1; fi
	@if grep "^ERROR" $(UNIT_DIR)/ctl_flags_cut$(1)/run.log | grep -qv "after setting flag $(1)$$"; then \
		echo "check-ctl-flags-bad: FAIL, the copy for flag $(1) also failed on another check"; exit 1; fi
endef

# Build and run the bench in folder $(1) on the port sources $(2), with the
# options $(3)
define unit_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(UNIT_VERILATOR) $(3) --Mdir $(1)/obj $(2) tb/kit_cells.sv tests/unit/ctl_flags_tb.sv > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; echo "unit bench: the build in $(1) failed"; exit 1; }
	@$(1)/obj/Vctl_flags_tb > $(1)/run.log 2>&1; echo $$? > $(1)/status
	@grep -h "ERROR\|CTL FLAGS" $(1)/run.log | head -5
endef

check-ctl-flags:
	@$(MAKE) --no-print-directory $(UNIT_ECO_DIR)/src/patched ECO=scan_exit ECO_DIR=$(UNIT_ECO_DIR) > /dev/null
	$(call unit_run,$(UNIT_DIR)/ctl_flags_1.0,$(call UNIT_CTL_FILES,rtl))
	$(call unit_run,$(UNIT_DIR)/ctl_flags_1.1,$(call UNIT_CTL_FILES,$(UNIT_ECO_RTL)),-DCTL_ACK_OUT)
	@for release in 1.0 1.1; do \
		if [ "$$(cat $(UNIT_DIR)/ctl_flags_$$release/status)" != 0 ] \
			|| ! grep -q "^CTL FLAGS PASS" $(UNIT_DIR)/ctl_flags_$$release/run.log; then \
			echo "check-ctl-flags: FAIL on release $$release"; exit 1; fi; done
	@echo "check-ctl-flags: PASS, each flag alone raises and drops ctl_irq, releases 1.0 and 1.1"

check-ctl-flags-bad:
	$(call unit_bad,5)
	$(call unit_bad,7)
	$(call unit_bad,8)
	@echo "check-ctl-flags-bad: the bench fails on flags 5, 7 and 8 each cut from its synchronizer, as it must"

# Unit bench of release 1.1's control port in the one-step exit from test
# mode (tests/unit/ctl_exit_tb.sv): test_mode falls with both reset pins
# low at 40 phases, after the bench wrote shifted values into the port's
# registers, and ctl_ack, ctl_err and ctl_irq must stay 0 until the control
# reset pin rises. The bad run uses a copy with the survivor of the grade's
# review draw of seed 6 ('~test_mode' inverted in quiet) and must fail.
UNIT_QUIET_MUTANT := s/assign quiet = ((ctl_test_hold \& ~test_mode) | ctl_test_after) \& ctl_rst;/assign quiet = ((ctl_test_hold \& test_mode) | ctl_test_after) \& ctl_rst;/
UNIT_EXIT_VERILATOR := verilator --binary --timing --top-module ctl_exit_tb -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: check-ctl-exit check-ctl-exit-bad

# Build and run the exit bench in folder $(1) on the port sources $(2)
define unit_exit_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(UNIT_EXIT_VERILATOR) --Mdir $(1)/obj $(2) tb/kit_cells.sv tests/unit/ctl_exit_tb.sv > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; echo "unit bench: the build in $(1) failed"; exit 1; }
	@$(1)/obj/Vctl_exit_tb > $(1)/run.log 2>&1; echo $$? > $(1)/status
	@grep -h "ERROR\|CTL EXIT" $(1)/run.log | head -3
endef

check-ctl-exit:
	@$(MAKE) --no-print-directory $(UNIT_ECO_DIR)/src/patched ECO=scan_exit ECO_DIR=$(UNIT_ECO_DIR) > /dev/null
	$(call unit_exit_run,$(UNIT_DIR)/ctl_exit_1.1,$(call UNIT_CTL_FILES,$(UNIT_ECO_RTL)))
	@if [ "$$(cat $(UNIT_DIR)/ctl_exit_1.1/status)" != 0 ] \
		|| ! grep -q "^CTL EXIT PASS" $(UNIT_DIR)/ctl_exit_1.1/run.log; then \
		echo "check-ctl-exit: FAIL"; exit 1; fi
	@echo "check-ctl-exit: PASS, ctl_ack, ctl_err and ctl_irq stay 0 through 40 one-step exits"

check-ctl-exit-bad:
	@$(MAKE) --no-print-directory $(UNIT_ECO_DIR)/src/patched ECO=scan_exit ECO_DIR=$(UNIT_ECO_DIR) > /dev/null
	@rm -rf $(UNIT_DIR)/ctl_exit_quiet_src && mkdir -p $(UNIT_DIR)/ctl_exit_quiet_src
	@cp $(call UNIT_CTL_FILES,$(UNIT_ECO_RTL)) $(UNIT_DIR)/ctl_exit_quiet_src/
	@sed -i "$(UNIT_QUIET_MUTANT)" $(UNIT_DIR)/ctl_exit_quiet_src/opn_ctl.sv
	@grep -q "ctl_test_hold & test_mode)" $(UNIT_DIR)/ctl_exit_quiet_src/opn_ctl.sv \
		|| { echo "check-ctl-exit-bad: FAIL, the copy was not changed"; exit 1; }
	$(call unit_exit_run,$(UNIT_DIR)/ctl_exit_quiet,$(call UNIT_CTL_FILES,$(UNIT_DIR)/ctl_exit_quiet_src))
	@if [ "$$(cat $(UNIT_DIR)/ctl_exit_quiet/status)" = 0 ] \
		|| ! grep -q "^CTL EXIT FAIL" $(UNIT_DIR)/ctl_exit_quiet/run.log \
		|| ! grep -q "without a request" $(UNIT_DIR)/ctl_exit_quiet/run.log; then \
		echo "check-ctl-exit-bad: FAIL, the bench did not fail on the inverted quiet term"; exit 1; fi
	@echo "check-ctl-exit-bad: the bench fails on '~test_mode' inverted in quiet, as it must"
