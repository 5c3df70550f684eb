# Clock trunk spacing check

PYTHON ?= python3
CLOCK_RULE_DEF ?= $(FLOW_DIR)/final.def
CLOCK_RULE_LEF ?= build/platform/asap7_tech_m7.lef
CLOCK_RULE_DIR ?= $(if $(GRADE_DIR),$(GRADE_DIR)/clock_rule,build/clock_rule)

.PHONY: check-clock-rule check-clock-rule-bad

check-clock-rule:
	$(PYTHON) scripts/check_clock_rule.py --def $(CLOCK_RULE_DEF) --tech-lef $(CLOCK_RULE_LEF)

# Move one trunk wire to default spacing beside another net, and pass only if the check then fails on it
check-clock-rule-bad:
	mkdir -p $(CLOCK_RULE_DIR)
	$(PYTHON) tests/cases/trunk_at_default_spacing.py $(CLOCK_RULE_DEF) $(CLOCK_RULE_LEF) \
		$(CLOCK_RULE_DIR)/trunk_at_default_spacing.def
	$(PYTHON) scripts/check_clock_rule.py --def $(CLOCK_RULE_DIR)/trunk_at_default_spacing.def \
		--tech-lef $(CLOCK_RULE_LEF) > $(CLOCK_RULE_DIR)/trunk_at_default_spacing.log; \
	status=$$?; cat $(CLOCK_RULE_DIR)/trunk_at_default_spacing.log; \
	if [ $$status -eq 0 ]; then echo "check-clock-rule-bad: the check passed a trunk at default spacing"; exit 1; fi
	grep -q "FAIL [0-9]* signal or clock shapes" $(CLOCK_RULE_DIR)/trunk_at_default_spacing.log
	rm -f $(CLOCK_RULE_DIR)/trunk_at_default_spacing.def
	@echo "check-clock-rule-bad: the check failed on the trunk at default spacing, as it must"
