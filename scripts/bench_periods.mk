# Bench runs across core clock periods, and the bench fix against the
# released bench
#
# The bench is built in Verilator, as the sign-off builds it, on the RTL of
# release 1.0 (rtl/, tb/) and on that of release 1.1 (with the scan exit
# change applied to a copy). The released bench is rebuilt from tb/opn_tb.sv
# by tests/cases/released_bench.patch, the reverse of the fix, and must have
# the released file's SHA-256; it is the bad input of check-bench-periods-bad
# and the reference of check-bench-same.

BP_DIR := build/bench_periods
BP_JOBS ?= 8
BP_BUILD_THREADS ?= 4
RELEASED_BENCH_SHA256 := 8b9b620f33854a6e11bb52c83d91a6615561ff806baa639534526c9bb05d812a
BP_PATCHES := eco/scan_exit/rtl.patch eco/scan_exit/tb.patch

# 0.70 to 1.10 ns in 20 ps steps, and the grade's 0.833 ns
BP_PERIODS = $(shell awk 'BEGIN { for (p = 700; p <= 1100; p += 20) printf "%.3f ", p / 1000 }') 0.833

# The runs of design.json as NAME/SEED, and each with two more seeds
BP_DESIGN_RUNS := workload/1 latency/2 regfile/3 ring/4 activate/5 core_reset/6 control_reset/7 handshake/8 \
	parity/9 readback/10 test_mode/11 races/12
BP_ALL_RUNS = $(foreach r,$(BP_DESIGN_RUNS),$(r) $(dir $(r))$(shell expr $(notdir $(r)) + 20) \
	$(dir $(r))$(shell expr $(notdir $(r)) + 40))
BP_TEST_MODE_RUNS := test_mode/11 test_mode/31 test_mode/51

BP_VERILATOR := verilator --binary --timing --top-module opn_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
	-j $(BP_BUILD_THREADS)

.PHONY: check-bench-periods check-bench-periods-bad check-bench-periods-all check-bench-same

$(BP_DIR)/released_tb.sv: tb/opn_tb.sv tests/cases/released_bench.patch
	@mkdir -p $(@D)
	patch -s -F0 -o - tb/opn_tb.sv tests/cases/released_bench.patch > $@.new
	@echo "$(RELEASED_BENCH_SHA256)  $@.new" | sha256sum --quiet -c - \
		|| { echo "released-bench: FAIL, the rebuilt bench is not the released file"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Sources of one variant: $(1) folder, $(2) release (1.0 or 1.1), $(3) bench
define bp_sources
	@rm -rf $(1)/src && mkdir -p $(1)/src
	@cp -r rtl tb $(1)/src/
	@cp $(3) $(1)/src/tb/opn_tb.sv
	@if [ "$(2)" = 1.1 ]; then for patch in $(BP_PATCHES); do \
		patch -p1 -d $(1)/src -F0 --no-backup-if-mismatch -s -i $(abspath $$patch) || exit 1; done; fi
	@echo "bench-periods: building the bench of release $(2) in $(1), log in $(1)/build.log"
	@cd $(1) && $(BP_VERILATOR) --Mdir obj src/rtl/opn_pkg.sv $$(ls src/rtl/*.sv | grep -v opn_pkg) \
		src/tb/fakeram7_256x34.sv src/tb/kit_cells.sv src/tb/opn_model.sv src/tb/opn_tb.sv > build.log 2>&1 \
		|| { tail -20 build.log; echo "bench-periods: FAIL, the build failed"; exit 1; }
endef

BP_RTL := $(wildcard rtl/*.sv) tb/opn_model.sv tb/fakeram7_256x34.sv tb/kit_cells.sv
$(BP_DIR)/r11/obj/Vopn_tb: tb/opn_tb.sv $(BP_RTL) $(BP_PATCHES) scripts/bench_periods.mk
	$(call bp_sources,$(BP_DIR)/r11,1.1,tb/opn_tb.sv)
$(BP_DIR)/r11_released/obj/Vopn_tb: $(BP_DIR)/released_tb.sv $(BP_RTL) $(BP_PATCHES) scripts/bench_periods.mk
	$(call bp_sources,$(BP_DIR)/r11_released,1.1,$(BP_DIR)/released_tb.sv)
$(BP_DIR)/r10/obj/Vopn_tb: tb/opn_tb.sv $(BP_RTL) scripts/bench_periods.mk
	$(call bp_sources,$(BP_DIR)/r10,1.0,tb/opn_tb.sv)
$(BP_DIR)/r10_released/obj/Vopn_tb: $(BP_DIR)/released_tb.sv $(BP_RTL) scripts/bench_periods.mk
	$(call bp_sources,$(BP_DIR)/r10_released,1.0,$(BP_DIR)/released_tb.sv)

# $(1) variant, $(2) runs, $(3) periods, $(4) name of the summary
define bp_sweep
	python3 scripts/bench_periods.py --bin $(BP_DIR)/$(1)/obj/Vopn_tb --runs $(2) --periods $(3) \
		--jobs $(BP_JOBS) --logs $(BP_DIR)/$(1)/logs --out $(BP_DIR)/$(1)/$(4).txt
endef

# The test_mode run of release 1.1 in three seeds at every period
check-bench-periods: $(BP_DIR)/r11/obj/Vopn_tb
	$(call bp_sweep,r11,$(BP_TEST_MODE_RUNS),$(BP_PERIODS),test_mode)

# The released bench stops at 0.833 ns, so the same sweep must fail there
check-bench-periods-bad: $(BP_DIR)/r11_released/obj/Vopn_tb
	@if $(call bp_sweep,r11_released,$(BP_TEST_MODE_RUNS),0.833,test_mode_bad); then \
		echo "check-bench-periods-bad: the released bench passed at 0.833 ns"; exit 1; fi
	@echo "check-bench-periods-bad: the released bench fails at 0.833 ns, as it must"

# Every run of design.json in three seeds at every period, on both releases
check-bench-periods-all: $(BP_DIR)/r11/obj/Vopn_tb $(BP_DIR)/r10/obj/Vopn_tb
	@status=0; \
	$(call bp_sweep,r11,$(BP_ALL_RUNS),$(BP_PERIODS),all) || status=1; \
	$(call bp_sweep,r10,$(BP_ALL_RUNS),$(BP_PERIODS),all) || status=1; \
	exit $$status

# The released bench expects a write taken 0 clk edges before the control
# reset to have no effect. Since the core half takes that reset through the
# ctl_clk half, such a write is carried out before the reset reaches the core
# half (Operand network interface, Resets), so the released bench must fail
# that run with this error alone.
BP_RELEASED_FAILS := control_reset/7 "a write with the control reset 0 clk edges after its take took effect"

# At 1.0 ns, the fixed and the released bench give the same verdict and FIGURE
# lines in every run of design.json, on both releases, except the run above
check-bench-same: $(BP_DIR)/r11/obj/Vopn_tb $(BP_DIR)/r11_released/obj/Vopn_tb $(BP_DIR)/r10/obj/Vopn_tb \
		$(BP_DIR)/r10_released/obj/Vopn_tb
	@status=0; \
	for v in r10 r10_released r11 r11_released; do \
		python3 scripts/bench_periods.py --bin $(BP_DIR)/$$v/obj/Vopn_tb --runs $(BP_DESIGN_RUNS) \
			--periods 1.000 --jobs $(BP_JOBS) --logs $(BP_DIR)/$$v/same --out $(BP_DIR)/$$v/same.txt \
			> /dev/null || true; \
	done; \
	python3 scripts/bench_same.py --label bench-same-1.0 --runs $(BP_DESIGN_RUNS) --period 1.000 \
		--a $(BP_DIR)/r10/same --b $(BP_DIR)/r10_released/same --b-fails-with $(BP_RELEASED_FAILS) || status=1; \
	python3 scripts/bench_same.py --label bench-same-1.1 --runs $(BP_DESIGN_RUNS) --period 1.000 \
		--a $(BP_DIR)/r11/same --b $(BP_DIR)/r11_released/same --b-fails-with $(BP_RELEASED_FAILS) || status=1; \
	exit $$status

# Generator of tests/cases/released_bench.patch: the diff from tb/opn_tb.sv to
# the released bench, as committed in 31ca3d9
RELEASED_BENCH_COMMIT := 31ca3d9
.PHONY: released-bench-patch
released-bench-patch:
	@mkdir -p $(BP_DIR)
	git show $(RELEASED_BENCH_COMMIT):tb/opn_tb.sv > $(BP_DIR)/released_git.sv
	@echo "$(RELEASED_BENCH_SHA256)  $(BP_DIR)/released_git.sv" | sha256sum --quiet -c -
	@{ echo "Generated by make released-bench-patch: the diff from tb/opn_tb.sv to the released bench of"; \
	   echo "commit $(RELEASED_BENCH_COMMIT). Do not edit."; \
	   diff -u --label a/tb/opn_tb.sv --label b/tb/opn_tb.sv tb/opn_tb.sv $(BP_DIR)/released_git.sv; \
	   test $$? -eq 1; } > tests/cases/released_bench.patch

# The bench's own checks on its reset timing must fail on a bench that breaks
# them: a release of ctl_rst_n and a control reset with clk edges between them
# and the take (tests/cases/bench_clk_edge_between.patch), and a period that
# is not a whole number of time steps twice over
.PHONY: check-bench-checks-bad
$(BP_DIR)/edge_tb.sv: tb/opn_tb.sv tests/cases/bench_clk_edge_between.patch
	@mkdir -p $(@D)
	patch -s -F0 -o - tb/opn_tb.sv tests/cases/bench_clk_edge_between.patch > $@.new
	@mv $@.new $@
$(BP_DIR)/r10_edge/obj/Vopn_tb: $(BP_DIR)/edge_tb.sv $(BP_RTL) scripts/bench_periods.mk
	$(call bp_sources,$(BP_DIR)/r10_edge,1.0,$(BP_DIR)/edge_tb.sv)

check-bench-checks-bad: $(BP_DIR)/r10_edge/obj/Vopn_tb $(BP_DIR)/r10/obj/Vopn_tb
	@status=0; \
	if $(call bp_sweep,r10_edge,test_mode/11 control_reset/7,1.000,edge); then \
		echo "check-bench-checks-bad: the runs passed with clk edges between the reset changes and the take"; \
		status=1; fi; \
	for text in "clk edges between the release" "clk edges between the take and the reset"; do \
		if grep -q "$$text" $(BP_DIR)/r10_edge/logs/*.p1.000.log; then \
			echo "check-bench-checks-bad: the bench failed with \"$$text\", as it must"; \
		else echo "check-bench-checks-bad: no run failed with \"$$text\""; status=1; fi; \
	done; \
	if $(call bp_sweep,r10,latency/2,0.8333333,period_bad); then \
		echo "check-bench-checks-bad: the bench ran at 0.8333333 ns"; status=1; fi; \
	if grep -q "is not a whole number" $(BP_DIR)/r10/logs/latency.s2.p0.8333333.log; then \
		echo "check-bench-checks-bad: the bench refused 0.8333333 ns, as it must"; \
	else echo "check-bench-checks-bad: the bench did not refuse 0.8333333 ns"; status=1; fi; \
	exit $$status

# The comparison must fail against a bench that changes what two runs do (the
# bench of check-bench-checks-bad). The exception for the released bench must
# fail that bench too, because its control_reset run fails with other errors,
# and the fixed bench, which passes the run.
.PHONY: check-bench-same-bad
check-bench-same-bad: check-bench-same $(BP_DIR)/r10_edge/obj/Vopn_tb
	@python3 scripts/bench_periods.py --bin $(BP_DIR)/r10_edge/obj/Vopn_tb --runs $(BP_DESIGN_RUNS) \
		--periods 1.000 --jobs $(BP_JOBS) --logs $(BP_DIR)/r10_edge/same --out $(BP_DIR)/r10_edge/same.txt \
		> /dev/null || true
	@if python3 scripts/bench_same.py --label bench-same-bad --runs $(BP_DESIGN_RUNS) --period 1.000 \
		--a $(BP_DIR)/r10/same --b $(BP_DIR)/r10_edge/same; then \
		echo "check-bench-same-bad: the comparison passed a bench that fails two runs"; exit 1; fi
	@echo "check-bench-same-bad: the comparison failed on a bench that fails two runs, as it must"
	@for b in r10_edge r10; do \
		python3 scripts/bench_same.py --label bench-same-bad --runs control_reset/7 --period 1.000 \
			--a $(BP_DIR)/r10/same --b $(BP_DIR)/$$b/same --b-fails-with $(BP_RELEASED_FAILS) \
			> $(BP_DIR)/$$b/same_expected.txt; \
		if [ $$? -eq 0 ] || ! grep -q "control_reset .* not as expected" $(BP_DIR)/$$b/same_expected.txt; then \
			cat $(BP_DIR)/$$b/same_expected.txt; \
			echo "check-bench-same-bad: the exception for control_reset/7 passed the bench of $$b"; exit 1; fi; \
		grep -o "not as expected.*" $(BP_DIR)/$$b/same_expected.txt | sed "s/^/check-bench-same-bad: $$b: /"; \
	done
	@echo "check-bench-same-bad: the exception for control_reset/7 failed on other errors and on none, as it must"
