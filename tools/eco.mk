# Functional ECOs on the spare cells of the frozen layout

# A change is a folder eco/NAME with rtl.patch and, where the tests change,
# tb.patch. Its copy, netlists and layout are built in build/eco/NAME.
ECO ?=
ECO_SOURCE ?= eco/$(ECO)
ECO_DIR := build/eco/$(ECO)
ECO_THREADS ?= 4
# A change may set its own make variables, such as a longer reach for scarce
# spare kinds, in eco/NAME/settings.mk
-include $(ECO_SOURCE)/settings.mk
ECO_REACH_UM ?= 60
ECO_SEED ?= 1
ECO_BASE ?= $(FLOW_DIR)
ECO_START := $(ECO_BASE)/final.odb
ECO_RTL := $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
ECO_ONLY ?= frozen,equiv

.PHONY: eco eco-equiv eco-signoff eco-trial eco-trial-bad eco-trial-equiv-bad eco-model-bad

ifneq ($(filter eco eco-equiv eco-signoff eco-model-bad,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error name the change: make eco ECO=NAME, with its patch in eco/NAME)
endif
endif

eco: $(ECO_DIR)/final.gds eco-equiv
	@echo "eco: $(ECO) done, spares used in $(ECO_DIR)/spares.txt"

# Patched copy of the RTL and the testbench, and its design description
$(ECO_DIR)/src/patched: $(RTL_FILES) $(wildcard tb/*.sv) design.json flow/eco_patch.py \
		$(wildcard $(ECO_SOURCE)/*.patch)
	@test -f $(ECO_SOURCE)/rtl.patch || { echo "eco: no $(ECO_SOURCE)/rtl.patch"; exit 1; }
	@rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src
	@cp -r rtl tb $(ECO_DIR)/src/
	patch -p1 -d $(ECO_DIR)/src -F0 --no-backup-if-mismatch -i $(abspath $(ECO_SOURCE)/rtl.patch)
	@if [ -f $(ECO_SOURCE)/tb.patch ]; then \
		patch -p1 -d $(ECO_DIR)/src -F0 --no-backup-if-mismatch -i $(abspath $(ECO_SOURCE)/tb.patch) || exit 1; fi
	python3 flow/eco_patch.py design --design design.json --source $(ECO_DIR)/src --out $(ECO_DIR)/design.json
	@touch $@

# Synthesis of the copy with the project's script
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/src/patched tools/synth.tcl tools/eco_synth.tcl flow/opn.sdc $(SIGNOFF_SDC) \
		$(PLATFORM_FILES)
	@echo "eco: gatesyn tools/synth.tcl on the patched copy, log in $(ECO_DIR)/1_synth.log"
	@rm -rf $(ECO_DIR)/1_synth_stages
	@ECO_THREADS=$(ECO_THREADS) gatesyn tools/eco_synth.tcl $(ECO_DIR) $(ECO_RTL) > $(ECO_DIR)/1_synth.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/1_synth.log; echo "eco: synthesis FAIL"; exit 1; }
	@grep -h "FLOW-040" $(ECO_DIR)/1_synth.log || true

# Difference against the frozen layout's netlist, cut to a patch. ECO_BASE
# may name an earlier ECO's folder instead, whose layout is then the start.
$(ECO_DIR)/patch/patch.v: $(ECO_DIR)/1_synth.v $(ECO_BASE)/final.v $(ECO_BASE)/final.def flow/eco_patch.py \
		$(wildcard $(ECO_SOURCE)/settings.mk)
	python3 flow/eco_patch.py diff --frozen $(ECO_BASE)/final.v --frozen-def $(ECO_BASE)/final.def \
		--new $(ECO_DIR)/1_synth.v $(addprefix --lib ,$(SLOW_LIBS)) --const scan_en=0 --ignore-port 'scan_out*' \
		--seed $(ECO_SEED) --out $(ECO_DIR)/patch

# The patch mapped onto the spare kinds alone, by synthesis
$(ECO_DIR)/patch/mapped.v: $(ECO_DIR)/patch/patch.v tools/eco_map.tcl flow/platform.tcl
	@echo "eco: gatesyn tools/eco_map.tcl, log in $(ECO_DIR)/patch/map.log"
	@gatesyn tools/eco_map.tcl $(ECO_DIR)/patch > $(ECO_DIR)/patch/map.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/patch/map.log; echo "eco: mapping FAIL"; exit 1; }
	@cat $(ECO_DIR)/patch/mapped.cells.txt

$(ECO_DIR)/patch/plan.tcl: $(ECO_DIR)/patch/mapped.v flow/eco_patch.py
	python3 flow/eco_patch.py plan --mapped $< --name $(ECO) --out $(ECO_DIR)/patch

# Spares wired and the touched nets routed again on the frozen layout
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/patch/plan.tcl \
		$(ECO_START) flow/spare_eco.tcl $(wildcard $(ECO_SOURCE)/settings.mk) $(REPAIR_FILES) $(KIT_DIR)/rcx_patterns.rules
	@echo "eco: laypnr flow/spare_eco.tcl, log in $(ECO_DIR)/final.log"
	@rm -f $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	@ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_REACH_UM=$(ECO_REACH_UM) \
		laypnr -exit -no_splash -threads $(ECO_THREADS) flow/spare_eco.tcl > $(ECO_DIR)/final.log 2>&1 \
		|| { grep -h "^spare_eco:" $(ECO_DIR)/final.log; tail -5 $(ECO_DIR)/final.log; echo "eco: layout FAIL"; exit 1; }
	@grep -h "^spare_eco:\|^worst slack\|^tns" $(ECO_DIR)/final.log | grep -v " free "
	@cat $(ECO_DIR)/spares.txt

# Equivalence of the ECO netlist with the patched RTL, in two proofs that
# chain: the ECO netlist against the netlist synthesized from the patched
# RTL, register by register (mode strict), and that synthesized netlist
# against the patched RTL, as ci-equiv runs. A change that rewires the reset
# of thousands of registers left a single proof of the ECO netlist against
# the RTL undecided after 30 minutes; each of the two took under a minute.
# Both run with scan_en at 0 and test_mode free.
ECO_NETLIST ?= $(ECO_DIR)/final.v
ECO_EQ_NAME ?= equiv
ECO_EQ_DIR = $(realpath build)/eco/$(ECO)/$(ECO_EQ_NAME)

# Run one proof in $(1): reference $(2) from the files $(3), candidate $(4),
# hints from synthesis when $(5) is "hints", else register by register
define eco_proof
	@rm -rf $(1) && mkdir -p $(1)/in
	@gatesyn ref --top opn $(addprefix --lib ,$(SLOW_LIBS)) \
		--remove-port scan_out -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; echo "eqcheck: FAIL, no reference from $(2)"; exit 1; }
	@tclsh tools/eqcheck_job.tcl $(4) $(1) $(ECO_DIR)/1_synth_stages $(SLOW_LIBS)
	@sed -i 's/^threads: .*/threads: $(ECO_THREADS)/' $(1)/job.yaml
	@if [ "$(5)" != hints ]; then \
		sed -i 's/^mode: .*/mode: strict/; /^hints:/d; /^golden_x:/d' $(1)/job.yaml; fi
	@echo "eqcheck: $(4) against $(2), log in $(1)/eqcheck.log"
	@cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log | cut -c1-300; \
		if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status)"; exit 1; fi
endef

eco-equiv: $(ECO_NETLIST) $(ECO_DIR)/1_synth.v tools/eqcheck_job.tcl tools/eco_names.tcl
	@rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)
	@tclsh tools/eco_names.tcl $(ECO_NETLIST) $(ECO_DIR)/registers.txt $(ECO_EQ_DIR)/named.v
	$(call eco_proof,$(ECO_EQ_DIR)/netlist,the synthesized patched RTL,$(ECO_DIR)/1_synth.v,$(ECO_EQ_DIR)/named.v,strict)
	$(call eco_proof,$(ECO_EQ_DIR)/synth,the patched RTL,$(ECO_RTL),$(ECO_DIR)/1_synth.v,hints)
	@echo "eqcheck: PASS, $(ECO_NETLIST) equals the patched RTL"

# Sign-off of the ECO by its own configuration, the groups in ECO_ONLY
eco-signoff: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	signoff run $(ECO_SOURCE)/opn.toml -j $(ECO_THREADS) --only $(ECO_ONLY) \
		--out $(ECO_DIR)/signoff_$(subst $(comma),_,$(ECO_ONLY))

comma := ,

# Trial change kept as a test input: the interrupt output registered, which
# takes a spare flop on the control clock, and a status bit added
eco-trial:
	$(MAKE) eco ECO=trial ECO_SOURCE=tests/cases/eco_trial
	$(MAKE) eco-signoff ECO=trial ECO_SOURCE=tests/cases/eco_trial ECO_ONLY=frozen,equiv

# A change larger than the spares nearby must stop before any edit
eco-trial-bad:
	@rm -rf build/eco/trial_bad && mkdir -p build/eco
	@if $(MAKE) eco ECO=trial_bad ECO_SOURCE=tests/cases/eco_trial_bad > build/eco/trial_bad.log 2>&1; then \
		tail -20 build/eco/trial_bad.log; echo "eco-trial-bad: the flow took a patch that the spares cannot hold"; exit 1; fi
	@sed -n '/^spare_eco: FAIL/,/nothing is written/p' build/eco/trial_bad.log | head -20
	@grep -q "^spare_eco: FAIL" build/eco/trial_bad.log
	@test ! -e build/eco/trial_bad/final.odb
	@echo "eco-trial-bad: the flow stopped before any edit, as it must"

# The frozen netlist, which lacks the trial change, must fail the trial's
# equivalence check
eco-trial-equiv-bad:
	$(MAKE) build/eco/trial/final.v ECO=trial ECO_SOURCE=tests/cases/eco_trial
	@if $(MAKE) eco-equiv ECO=trial ECO_SOURCE=tests/cases/eco_trial ECO_NETLIST=$(FLOW_DIR)/final.v \
		ECO_EQ_NAME=equiv_frozen > build/eco/trial_equiv_bad.log 2>&1; then \
		tail -5 build/eco/trial_equiv_bad.log; echo "eco-trial-equiv-bad: the check passed the frozen netlist"; exit 1; fi
	@grep -h "Verdict\|^eqcheck:" build/eco/trial_equiv_bad.log | cut -c1-200
	@grep -q "^eqcheck: FAIL (exit 1)" build/eco/trial_equiv_bad.log
	@echo "eco-trial-equiv-bad: the frozen netlist failed the trial's equivalence check, as it must"

# The patched bench with the frozen model on the patched RTL must fail in the
# run that the change names in ECO_MODEL_RUN, which shows that the change
# needs its model patch. The log must hold the model's error.
ECO_MODEL_RUN ?= test_mode/11
ECO_MODEL_ERROR ?= MODEL ERROR
ECO_MODEL_DIR = $(ECO_DIR)/model_bad

eco-model-bad: $(ECO_DIR)/src/patched
	@test -f $(ECO_SOURCE)/tb.patch || { echo "eco-model-bad: $(ECO_SOURCE) has no tb.patch"; exit 1; }
	@rm -rf $(ECO_MODEL_DIR) && mkdir -p $(ECO_MODEL_DIR)
	@cp -r $(ECO_DIR)/src/rtl $(ECO_DIR)/src/tb $(ECO_MODEL_DIR)/
	@cp tb/opn_model.sv $(ECO_MODEL_DIR)/tb/opn_model.sv
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_MODEL_DIR)/bench BENCH_RUNS=$(ECO_MODEL_RUN) \
		BENCH_SOURCES="$(ECO_MODEL_DIR)/rtl/opn_pkg.sv $(filter-out $(ECO_MODEL_DIR)/rtl/opn_pkg.sv,$(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv))) \
		$(addprefix $(ECO_MODEL_DIR)/tb/,fakeram7_256x34.sv kit_cells.sv opn_model.sv opn_tb.sv)" \
		> $(ECO_MODEL_DIR)/bench.log 2>&1; then \
		tail -5 $(ECO_MODEL_DIR)/bench.log; echo "eco-model-bad: FAIL, the frozen model passed the patched bench"; exit 1; fi
	@grep -h "^bench:" $(ECO_MODEL_DIR)/bench.log | head -5
	@grep -h "$(ECO_MODEL_ERROR)" $(ECO_MODEL_DIR)/bench/*.log | head -3
	@grep -qh "$(ECO_MODEL_ERROR)" $(ECO_MODEL_DIR)/bench/*.log
	@echo "eco-model-bad: the frozen model fails the patched bench on the patched RTL, as it must"

# Record of a change: the worst path through each net that it created, at
# SS (setup) and FF (hold), as signed off and with its own constraints left
# out; the nets routed again with their lengths; and the spares used and
# left, by kind and region
.PHONY: eco-report

eco-report: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_DIR)/final.def flow/eco_report.tcl flow/eco_nets.py
	@for corner in ss ff; do for free in 0 1; do \
		echo "eco-report: laypnr flow/eco_report.tcl, $$corner, free $$free"; \
		ECO_DIR=$(ECO_DIR) ECO_NAME=$(ECO) REPORT_CORNER=$$corner ECO_REPORT_FREE=$$free \
			laypnr -exit -no_splash -threads $(ECO_THREADS) flow/eco_report.tcl \
			> $(ECO_DIR)/report_$${corner}_free$$free.log 2>&1 \
			|| { tail -20 $(ECO_DIR)/report_$${corner}_free$$free.log; echo "eco-report: FAIL"; exit 1; }; \
	done; done
	@grep -h "^eco_report:\|^worst slack" $(ECO_DIR)/report_*_free*.log > $(ECO_DIR)/new_paths.txt
	python3 flow/eco_nets.py --before $(ECO_BASE)/final.def --after $(ECO_DIR)/final.def --out $(ECO_DIR)/nets.txt
	@echo "eco-report: $(ECO_DIR)/new_paths.txt and $(ECO_DIR)/nets.txt"
