# Unit bench of the control port's status flags and ctl_irq

# tests/unit/ctl_flags_tb.sv drives opn_ctl alone: each of the eleven flags
# set on its own must raise ctl_irq within four ctl_clk cycles, read back
# alone in FLAGS, and let ctl_irq fall once a write of 1 clears it. It runs
# on the control port of release 1.0 and on that of release 1.1 (the grade's
# too). The bad run builds a copy of release 1.0's port whose flag 5 never
# reaches its synchronizer, as the mutant that survived a review draw of the
# sign-off's mutants (seed 3: flag 5's first stage stuck at 0 in its second
# stage's logic), and must fail.
UNIT_DIR ?= build/unit
UNIT_ECO_RTL := build/eco/scan_exit/src/rtl
UNIT_CTL_FILES = $(1)/opn_pkg.sv $(1)/opn_sync.sv $(1)/opn_reset_sync.sv $(1)/opn_clock_gate.sv $(1)/opn_ctl.sv
UNIT_VERILATOR := verilator --binary --timing --top-module ctl_flags_tb -Wno-fatal -Wno-lint -Wno-style -j 4
UNIT_FLAG_MUTANT := s/      .d   (flags\[flag\]),/      .d   (flag == 5 ? 1'b0 : flags[flag]),/

.PHONY: check-ctl-flags check-ctl-flags-bad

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
	@$(MAKE) --no-print-directory build/eco/scan_exit/src/patched ECO=scan_exit > /dev/null
	$(call unit_run,$(UNIT_DIR)/ctl_flags_1.0,$(call UNIT_CTL_FILES,rtl))
	$(call unit_run,$(UNIT_DIR)/ctl_flags_1.1,$(call UNIT_CTL_FILES,$(UNIT_ECO_RTL)),-DCTL_ACK_OUT)
	@for release in 1.0 1.1; do \
		if [ "$$(cat $(UNIT_DIR)/ctl_flags_$$release/status)" != 0 ] \
			|| ! grep -q "^CTL FLAGS PASS" $(UNIT_DIR)/ctl_flags_$$release/run.log; then \
			echo "check-ctl-flags: FAIL on release $$release"; exit 1; fi; done
	@echo "check-ctl-flags: PASS, each flag alone raises and drops ctl_irq, releases 1.0 and 1.1"

check-ctl-flags-bad:
	@rm -rf $(UNIT_DIR)/ctl_flags_mutant_src && mkdir -p $(UNIT_DIR)/ctl_flags_mutant_src
	@cp $(call UNIT_CTL_FILES,rtl) $(UNIT_DIR)/ctl_flags_mutant_src/
	@sed -i "$(UNIT_FLAG_MUTANT)" $(UNIT_DIR)/ctl_flags_mutant_src/opn_ctl.sv
	@if cmp -s rtl/opn_ctl.sv $(UNIT_DIR)/ctl_flags_mutant_src/opn_ctl.sv; then \
		echo "check-ctl-flags-bad: FAIL, the copy was not changed"; exit 1; fi
	$(call unit_run,$(UNIT_DIR)/ctl_flags_mutant,$(call UNIT_CTL_FILES,$(UNIT_DIR)/ctl_flags_mutant_src))
	@if [ "$$(cat $(UNIT_DIR)/ctl_flags_mutant/status)" = 0 ] \
		|| ! grep -q "^CTL FLAGS FAIL" $(UNIT_DIR)/ctl_flags_mutant/run.log \
		|| ! grep -q "after setting flag 5" $(UNIT_DIR)/ctl_flags_mutant/run.log; then \
		echo "check-ctl-flags-bad: FAIL, the bench did not fail on flag 5 cut from its synchronizer"; exit 1; fi
	@echo "check-ctl-flags-bad: the bench fails on flag 5 cut from its synchronizer, as it must"
