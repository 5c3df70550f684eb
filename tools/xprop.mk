# Four-state reset simulation of the netlist in Poppy

XPROP_DIR ?= $(if $(GRADE_DIR),$(GRADE_DIR)/xprop,build/xprop)
XPROP_NETLIST ?= $(FLOW_DIR)/3_place.v
XPROP_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
XPROP_SEED ?= 1
XPROP_CYCLES ?= 300
XPROP_CELLS := $(XPROP_DIR)/asap7_cells.v
XPROP_BAD_NETLIST := $(XPROP_DIR)/bad/opn_unreset_irq.v

# Poppy keeps one thread of its own beside the simulation threads, so one
# simulation thread holds the run to two cores.
XPROP_THREADS ?= 1

.PHONY: xprop-sim xprop-sim-bad

$(XPROP_CELLS): tests/xprop/cell_models.py
	python3 tests/xprop/cell_models.py --kit $(FLOW_HOME)/platforms/asap7 --out $@

# Simulate netlist $(1) from an all-X start, log in $(2), exit code in $(2).status
define xprop_run
	rm -f $(2).status; \
	{ poppy sim --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) \
		-nospecify --timescale 1ns/1ps --top xprop_tb \
		--seed $(XPROP_SEED) +seed=$(XPROP_SEED) +control_cycles=$(XPROP_CYCLES) \
		$(if $(wildcard $(XPROP_CHAINS)),+chains=$(XPROP_CHAINS)) \
		$(XPROP_CELLS) tb/fakeram7_256x34.sv $(1) \
		tests/xprop/xprop_sram_watch.sv tests/xprop/xprop_tb.sv; \
		echo $$? > $(2).status; } 2>&1 | tee $(2)
endef

xprop-sim: $(XPROP_CELLS)
	@test -f "$(XPROP_NETLIST)" || { echo "xprop-sim: FAIL, no netlist $(XPROP_NETLIST)"; exit 1; }
	@echo "xprop-sim: $(XPROP_NETLIST), log in $(XPROP_DIR)/xprop.log"
	@$(call xprop_run,$(XPROP_NETLIST),$(XPROP_DIR)/xprop.log)
	@test "$$(cat $(XPROP_DIR)/xprop.log.status)" = 0 && grep -q "^xprop_tb: PASS" $(XPROP_DIR)/xprop.log \
		|| { echo "xprop-sim: FAIL"; exit 1; }
	@echo "xprop-sim: PASS"

# A control output held by a register without reset must fail the bench
xprop-sim-bad: $(XPROP_CELLS)
	@test -f "$(XPROP_NETLIST)" || { echo "xprop-sim-bad: FAIL, no netlist $(XPROP_NETLIST)"; exit 1; }
	python3 tests/cases/xprop_unreset_output.py --port ctl_irq --clock ctl_clk \
		$(XPROP_NETLIST) $(XPROP_BAD_NETLIST)
	@$(call xprop_run,$(XPROP_BAD_NETLIST),$(XPROP_DIR)/bad/xprop.log)
	@if [ "$$(cat $(XPROP_DIR)/bad/xprop.log.status)" = 0 ]; then \
		echo "xprop-sim-bad: FAIL, the bench passed a netlist whose ctl_irq no reset reaches"; exit 1; fi
	@grep -q "^xprop_tb: ctl_irq unknown in" $(XPROP_DIR)/bad/xprop.log \
		&& grep -q "xprop_tb: FAIL" $(XPROP_DIR)/bad/xprop.log \
		|| { echo "xprop-sim-bad: FAIL, the bench failed, but not on ctl_irq"; exit 1; }
	@echo "xprop-sim-bad: the bench failed on ctl_irq, as it must"
