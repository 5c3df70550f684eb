# Scan shift simulation in Poppy

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(firstword $(wildcard build/flow/6_final.v build/flow/3_place.v))
SCAN_CHAINS ?= build/flow/scan_chains.txt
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
# interface forbids, and pass only if the bench then fails
.PHONY: scan-sim-bad

scan-sim-bad:
	@mkdir -p $(SCAN_DIR)_loose_exit
	@if $(MAKE) --no-print-directory scan-sim SCAN_EXIT=together SCAN_DIR=$(SCAN_DIR)_loose_exit \
		> $(SCAN_DIR)_loose_exit/scan.log 2>&1; then \
		tail -5 $(SCAN_DIR)_loose_exit/scan.log; \
		echo "scan-sim-bad: FAIL, the bench passed an exit from shift in the loose order"; exit 1; fi
	@grep 'scan_tb: exit' $(SCAN_DIR)_loose_exit/scan.log
	@echo "scan-sim-bad: the bench failed the loose exit from shift, as it must"
