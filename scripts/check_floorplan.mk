# Floorplan and scan check

PYTHON ?= python3
KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
CHECK_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_NETLIST ?= $(FLOW_DIR)/1_synth.v
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_UNSCANNED ?= flow/unscanned.txt
CHECK_HALO ?=
CHECK_DIR ?= $(if $(GRADE_DIR),$(GRADE_DIR)/scan/check,build/scan/check)

CHECK_FLOORPLAN_ARGS = \
	--tech-lef build/platform/asap7_tech_m7.lef \
	--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	--lef $(KIT_LEF_DIR)/fakeram7_256x34.lef \
	--netlist $(CHECK_NETLIST) \
	--settings flow/routing.tcl \
	--settings flow/taps.tcl \
	$(if $(CHECK_HALO),--halo $(CHECK_HALO)) \
	--chains $(CHECK_CHAINS) \
	--unscanned $(CHECK_UNSCANNED) \
	--grade $(or $(OPN_GRADE),1000) \
	$(if $(filter compact,$(OPN_OUTLINE)),$(CHECK_COMPACT_ARGS))

# The compact outline: its fixed rows and sites, its starting utilization of
# 60% held within one point (59% to 61%), and the pins of release 1.0 in
# their order along each edge, and its 8 x 5 spare-cell groups
CHECK_COMPACT_ARGS = --utilization 60.0 --core-sites 2919 --core-rows 449 --pin-order build/flow/2_1_floorplan.def \
	--spare-groups 40

.PHONY: check-floorplan check-floorplan-bad check-spares-bad check-unscanned-bad check-pin-order-bad

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) --def $(CHECK_DEF)

# Turn one SRAM by 90 degrees, and pass only if the check then fails on it
check-floorplan-bad:
	mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/cases/macro_r90.py $(CHECK_DEF) $(CHECK_DIR)/macro_r90.def
	$(PYTHON) scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) \
		--def $(CHECK_DIR)/macro_r90.def > $(CHECK_DIR)/macro_r90.log; \
	status=$$?; cat $(CHECK_DIR)/macro_r90.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a turned SRAM"; exit 1; fi
	grep -q "FAIL macro orientation" $(CHECK_DIR)/macro_r90.log
	@echo "check-floorplan-bad: the check failed on the turned SRAM, as it must"

# Swap two pins of the north edge, and pass only if the pin order check then
# fails on them (the compact outline, whose pins follow release 1.0's order)
check-pin-order-bad:
	mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/cases/pin_swap.py $(CHECK_DEF) $(CHECK_DIR)/pin_swap.def 'res_c0_0_data[5]' 'res_c0_0_data[6]'
	$(PYTHON) scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) \
		--def $(CHECK_DIR)/pin_swap.def > $(CHECK_DIR)/pin_swap.log; \
	status=$$?; grep "pin order\|check_floorplan: FAIL" $(CHECK_DIR)/pin_swap.log; \
	if [ $$status -eq 0 ]; then echo "check-pin-order-bad: the check passed two swapped pins"; exit 1; fi
	grep -q "FAIL pin order: north" $(CHECK_DIR)/pin_swap.log
	@echo "check-pin-order-bad: the check failed on the swapped pins, as it must"

# Take one spare group's tie away, and pass only if the check then fails on it
check-spares-bad:
	mkdir -p $(CHECK_DIR)
	sed 's/- spare_0_0_tie TIELOx1/- spare_0_0_tie TIEHIx1/' $(CHECK_DEF) > $(CHECK_DIR)/spare_tie_high.def
	$(PYTHON) scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) \
		--def $(CHECK_DIR)/spare_tie_high.def > $(CHECK_DIR)/spare_tie_high.log; \
	status=$$?; cat $(CHECK_DIR)/spare_tie_high.log; \
	if [ $$status -eq 0 ]; then echo "check-spares-bad: the check passed a group tied high"; exit 1; fi
	grep -q "FAIL spare cells" $(CHECK_DIR)/spare_tie_high.log
	@echo "check-spares-bad: the check failed on the group tied high, as it must"

# Leave one more register out of the chains, list a register that sits in a
# chain, and, where the list matches registers, drop one line of it. Pass
# only if the check fails on each copy, naming the register.
check-unscanned-bad:
	mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/cases/unscanned_register.py --def $(CHECK_DEF) --chains $(CHECK_CHAINS) \
		--unscanned $(CHECK_UNSCANNED) --out $(CHECK_DIR)
	@failed=0; \
	while IFS='|' read -r name def list check detail; do \
		$(PYTHON) scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS) --unscanned $$list --def $$def \
			> $(CHECK_DIR)/$$name.log; \
		status=$$?; \
		grep "unscanned\|registers scanned\|FAIL" $(CHECK_DIR)/$$name.log; \
		if [ $$status -eq 0 ]; then \
			echo "check-unscanned-bad: the check passed $$name"; failed=1; \
		elif grep -F "FAIL $$check:" $(CHECK_DIR)/$$name.log | grep -qF -- "$$detail"; then \
			echo "check-unscanned-bad: $$name failed $$check on $$detail, as it must"; \
		else \
			echo "check-unscanned-bad: $$name did not fail $$check on $$detail"; failed=1; \
		fi; \
	done < $(CHECK_DIR)/unscanned_cases.txt; \
	exit $$failed

# Congestion picture of the trial global route at placement: the SRAMs and
# every gcell edge over capacity
.PHONY: congestion-picture
congestion-picture: $(FLOW_DIR)/3_place.congestion.png
$(FLOW_DIR)/3_place.congestion.png: $(FLOW_DIR)/3_place.congestion.txt scripts/congestion_picture.py
	$(PYTHON) scripts/congestion_picture.py --def $(FLOW_DIR)/3_place.def \
		--congestion $(FLOW_DIR)/3_place.congestion.rpt --lef $(KIT_LEF_DIR)/fakeram7_256x34.lef --out $@

# Small placement picture of a floorplan trial, for its record
.PHONY: trial-pictures
trial-pictures: $(FLOW_DIR)/3_place.trial.png $(FLOW_DIR)/3_place.congestion.png
$(FLOW_DIR)/3_place.trial.png: $(FLOW_DIR)/3_place.def flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PREFIX=$(FLOW_DIR)/3_place.trial PICTURE_WIDTH=640 \
		openroad -threads $(THREADS) -no_splash -exit flow/pictures.tcl > $(FLOW_DIR)/3_place_trial_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/3_place_trial_picture.log; exit 1; }

# Cell area by region of the compact part's stacks at placement, each region
# held to 70% of its free area
.PHONY: region-table
region-table: $(FLOW_DIR)/3_place.def scripts/region_table.py
	$(PYTHON) scripts/region_table.py --def $(FLOW_DIR)/3_place.def \
		--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
		--lef $(KIT_LEF_DIR)/fakeram7_256x34.lef --core 1.08 1.08 158.706 122.31 --limit 70 \
		| tee $(FLOW_DIR)/3_place.regions.txt
	@grep -q "region_table: PASS" $(FLOW_DIR)/3_place.regions.txt

# Move one ring station register to the west of the core, and pass only if
# the region table then fails on the ring station
.PHONY: region-table-bad
region-table-bad: $(FLOW_DIR)/3_place.def scripts/region_table.py tests/cases/ring_register_moved.py
	mkdir -p $(CHECK_DIR)
	$(PYTHON) tests/cases/ring_register_moved.py $(FLOW_DIR)/3_place.def $(CHECK_DIR)/ring_moved.def
	$(PYTHON) scripts/region_table.py --def $(CHECK_DIR)/ring_moved.def \
		--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
		--lef $(KIT_LEF_DIR)/fakeram7_256x34.lef --core 1.08 1.08 158.706 122.31 --limit 70 \
		> $(CHECK_DIR)/ring_moved.log; status=$$?; tail -3 $(CHECK_DIR)/ring_moved.log; \
	if [ $$status -eq 0 ]; then echo "region-table-bad: the check passed a ring register far from its pins"; exit 1; fi
	grep -q "ring station: .*FAIL" $(CHECK_DIR)/ring_moved.log
	@echo "region-table-bad: the check failed on the moved ring register, as it must"
