# Scan shift simulation in Poppy

SCAN_DIR ?= $(if $(GRADE_DIR),$(GRADE_DIR)/scan,build/scan)
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v $(FLOW_DIR)/3_place.v))
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_EXIT ?= ordered

.PHONY: scan-sim

scan-sim:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-sim: FAIL, no placed or final netlist in build/flow"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "scan-sim: FAIL, no chain list $(SCAN_CHAINS)"; exit 1; }
	python3 tests/scan/cell_models.py --kit $(FLOW_HOME)/platforms/asap7 --vt L SL \
		--out $(SCAN_DIR)/asap7_cells.v
	poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
		--top scan_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) +chains=$(SCAN_CHAINS) \
		+exit=$(SCAN_EXIT) $(SCAN_DIR)/asap7_cells.v tb/fakeram7_256x34.sv $(SCAN_NETLIST) \
		tests/scan/scan_sram_watch.sv tests/scan/scan_tb.sv

# Leave shift with test_mode lowered together with the resets, which the
# interface forbids for release 1.0, at the 36 phase pairs of the sweep, and
# pass only if the bench then fails. A single phase pair can pass.
.PHONY: scan-sim-bad

scan-sim-bad:
	@mkdir -p $(SCAN_DIR)_loose_exit
	@if $(MAKE) --no-print-directory scan-sim SCAN_EXIT=phases SCAN_DIR=$(SCAN_DIR)_loose_exit \
		> $(SCAN_DIR)_loose_exit/scan.log 2>&1; then \
		tail -5 $(SCAN_DIR)_loose_exit/scan.log; \
		echo "scan-sim-bad: FAIL, the bench passed an exit from shift in the loose order"; exit 1; fi
	@grep 'scan_tb: exit' $(SCAN_DIR)_loose_exit/scan.log
	@echo "scan-sim-bad: the bench failed the loose exit from shift, as it must"

# Release 1.1: leave shift with scan_en, test_mode and both resets lowered in
# one step, at 36 pairs of phases against ctl_clk and clk (the edges and one
# step either side of them included), once for each seed. Pass only if every
# seed passes.
SCAN_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
SCAN_JOBS ?= 4
SCAN_SWEEP_DIR ?= $(SCAN_DIR)_phases

.PHONY: scan-exit-sweep scan-exit-sweep-bad

scan-exit-sweep:
	@mkdir -p $(SCAN_SWEEP_DIR)
	@echo "scan-exit-sweep: $(SCAN_NETLIST), seeds $(firstword $(SCAN_SEEDS)) to $(lastword $(SCAN_SEEDS)), logs in $(SCAN_SWEEP_DIR)"
	@printf '%s\n' $(SCAN_SEEDS) | xargs -P $(SCAN_JOBS) -I{} sh -c '$(MAKE) --no-print-directory scan-sim \
		SCAN_EXIT=phases SCAN_SEED={} SCAN_THREADS=2 SCAN_DIR=$(SCAN_SWEEP_DIR)/seed{} \
		SCAN_NETLIST=$(SCAN_NETLIST) > $(SCAN_SWEEP_DIR)/seed{}.log 2>&1; echo "seed {} exit $$?" >> $(SCAN_SWEEP_DIR)/status.tmp'
	@sort -n -k2 $(SCAN_SWEEP_DIR)/status.tmp > $(SCAN_SWEEP_DIR)/status.txt && rm -f $(SCAN_SWEEP_DIR)/status.tmp
	@for seed in $(SCAN_SEEDS); do \
		grep -h "scan_tb: exit phases:" $(SCAN_SWEEP_DIR)/seed$$seed.log | sed "s/^/seed $$seed: /" \
		|| echo "seed $$seed: no summary line"; done
	@passed=$$(grep -l "scan_tb: PASS, exit phases" $(SCAN_SWEEP_DIR)/seed*.log 2>/dev/null | wc -l); \
		echo "scan-exit-sweep: $$passed of $(words $(SCAN_SEEDS)) seeds pass"; \
		test $$passed -eq $(words $(SCAN_SEEDS))

# The same sweep on a netlist without the change must fail in every seed
scan-exit-sweep-bad:
	@rm -rf $(SCAN_SWEEP_DIR)_bad
	@if $(MAKE) --no-print-directory scan-exit-sweep SCAN_SWEEP_DIR=$(SCAN_SWEEP_DIR)_bad \
		> $(SCAN_SWEEP_DIR)_bad.log 2>&1; then \
		tail -5 $(SCAN_SWEEP_DIR)_bad.log; echo "scan-exit-sweep-bad: FAIL, the sweep passed"; exit 1; fi
	@grep "^seed\|of .* seeds pass" $(SCAN_SWEEP_DIR)_bad.log
	@passed=$$(grep -l "scan_tb: PASS, exit phases" $(SCAN_SWEEP_DIR)_bad/seed*.log 2>/dev/null | wc -l); \
		failed=$$(grep -l "scan_tb: FAIL, exit phases" $(SCAN_SWEEP_DIR)_bad/seed*.log 2>/dev/null | wc -l); \
		echo "scan-exit-sweep-bad: $$failed of $(words $(SCAN_SEEDS)) seeds fail, $$passed pass"; \
		test $$passed -eq 0 && test $$failed -eq $(words $(SCAN_SEEDS))
