# Own target checks

VT_NETLIST ?= $(FLOW_DIR)/3_place.v
VT_DIR ?= $(if $(GRADE_DIR),$(GRADE_DIR)/checks,build/checks)

.PHONY: check-vt check-vt-bad

check-vt:
	python3 scripts/check_vt_mix.py $(VT_NETLIST)

# Turn every cell SLVT, and pass only if the check then fails
check-vt-bad:
	mkdir -p $(VT_DIR)
	python3 tests/cases/all_slvt.py $(VT_NETLIST) $(VT_DIR)/all_slvt.v
	@if python3 scripts/check_vt_mix.py $(VT_DIR)/all_slvt.v > $(VT_DIR)/all_slvt.log; then \
		cat $(VT_DIR)/all_slvt.log; echo "check-vt-bad: the check passed an all-SLVT netlist"; exit 1; fi
	@cat $(VT_DIR)/all_slvt.log
	@echo "check-vt-bad: the check failed on the all-SLVT netlist, as it must"

.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: signoff release
signoff:
	bash scripts/signoff.sh

# The same from a clean checkout, with the sign-off's release bars
release:
	SIGNOFF_RELEASE=1 bash scripts/signoff.sh

# Copies of the RTL with one control hazard each must fail their bench runs
.PHONY: check-hazards
check-hazards:
	python3 tests/cases/hazard_copies.py --out build/hazards --threads 4
