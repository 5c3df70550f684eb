# Scan shift simulation in Poppy

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(firstword $(wildcard build/flow/6_final.v build/flow/3_place.v))
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_SEED ?= 1
SCAN_THREADS ?= 4

.PHONY: scan-sim

scan-sim:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-sim: FAIL, no placed or final netlist in build/flow"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "scan-sim: FAIL, no chain list $(SCAN_CHAINS)"; exit 1; }
	python3 tests/scan/cell_models.py --kit $(FLOW_HOME)/platforms/asap7 --vt L SL \
		--out $(SCAN_DIR)/asap7_cells.v
	poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
		--top scan_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) +chains=$(SCAN_CHAINS) \
		$(SCAN_DIR)/asap7_cells.v tb/fakeram7_256x34.sv $(SCAN_NETLIST) \
		tests/scan/scan_sram_watch.sv tests/scan/scan_tb.sv
