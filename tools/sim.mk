# Testbench runs in Verilator and in Poppy

BENCH_DIR ?= build/bench
BENCH_TOP := opn_tb
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 1.0

# Runs as NAME/SEED, each started with +test=NAME +seed=SEED
BENCH_RUNS := \
	workload/1 \
	latency/2 \
	regfile/3 \
	ring/4 \
	activate/5 \
	core_reset/6 \
	control_reset/7 \
	handshake/8 \
	parity/9 \
	readback/10 \
	test_mode/11 \
	races/12

BENCH_RTL := rtl/opn_pkg.sv $(filter-out rtl/opn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) tb/fakeram7_256x34.sv tb/kit_cells.sv tb/opn_model.sv tb/opn_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-four-state bench-build FORCE

# Rewrite the file list only when it changes
$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BIN): $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	@echo "bench: building with Verilator, log in $(BENCH_DIR)/build.log"
	@verilator --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps -Wno-fatal \
		-j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; echo "bench: FAIL, the build failed"; exit 1; }

bench-build: $(BENCH_BIN)

# Run every run and fail when one lacks BENCH PASS
bench: $(BENCH_BIN)
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
		name=$${run%/*}; seed=$${run#*/}; log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		seconds=$$(awk "BEGIN { printf \"%.2f\", $$end - $$start }"); \
		total=$$(awk "BEGIN { printf \"%.2f\", $$total + $$seconds }"); \
		if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
		else result=FAIL; status=1; fi; \
		printf 'bench: %-14s seed %-3s %7s s  %s\n' $$name $$seed $$seconds $$result; \
		grep '^FIGURE' $$log | sed 's/^/bench:   /'; \
	done; \
	echo "bench: $$total s in all"; \
	if [ $$status -eq 0 ]; then echo "bench: PASS"; else echo "bench: FAIL, logs in $(BENCH_DIR)"; fi; \
	exit $$status

# The same runs in four states
bench-four-state: $(BENCH_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
		name=$${run%/*}; seed=$${run#*/}; log=$(BENCH_DIR)/poppy-$$name.log; \
		start=$$(date +%s.%N); \
		poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $$seed \
			--threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy \
			+test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		end=$$(date +%s.%N); \
		seconds=$$(awk "BEGIN { printf \"%.2f\", $$end - $$start }"); \
		if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
		else result=FAIL; status=1; fi; \
		printf 'bench-four-state: %-14s seed %-3s %7s s  %s\n' $$name $$seed $$seconds $$result; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-four-state: PASS"; else echo "bench-four-state: FAIL, logs in $(BENCH_DIR)"; fi; \
	exit $$status

FORCE:
