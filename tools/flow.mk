# Synthesis, layout and equivalence steps

# Each stage has a sum file of its inputs' content and its tool's version. The
# sum file is rewritten only when that changes, so a stage reruns when an
# input's content changes and not when only its date does.
KIT_FILES := $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/platform.tcl)
SLOW_LIBS := $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/platform.tcl slow_libs)
CELL_LEFS := $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/platform.tcl cell_lefs macro_lef)
SIGNOFF_SDC := /opt/signoff/sdc.tcl
SYNTH_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr --version

define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Run one layout script, $(1) the log's stage name, $(2) the script
define run_layout
	@echo "$(1): laypnr $(2), log in $(FLOW_DIR)/$(1).log"
	@$(3) laypnr -exit -no_splash -threads $(THREADS) $(2) > $(FLOW_DIR)/$(1).log 2>&1 \
		|| { tail -40 $(FLOW_DIR)/$(1).log; echo "$(1): FAIL"; exit 1; }
endef

.PHONY: FORCE
FORCE:

# Reduced technology
$(PLATFORM_DIR)/platform.sum: flow/setup_platform.tcl flow/lef_blocks.tcl flow/check_platform.tcl \
		$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl FORCE
	$(call record_inputs,true)

$(PLATFORM_DIR)/asap7_tech_m7.lef $(PLATFORM_DIR)/layer_rc.tcl &: $(PLATFORM_DIR)/platform.sum
	tclsh flow/setup_platform.tcl $(PLATFORM_DIR)
	tclsh flow/check_platform.tcl $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/asap7_tech_m7.lef

PLATFORM_FILES := $(PLATFORM_DIR)/asap7_tech_m7.lef $(PLATFORM_DIR)/layer_rc.tcl flow/platform.tcl $(KIT_FILES)

# Synthesis
$(FLOW_DIR)/1_synth.sum: $(RTL_FILES) tools/synth.tcl flow/opn.sdc $(GRADE_FILES) flow/unit_cells.tcl $(SIGNOFF_SDC) \
		$(PLATFORM_FILES) FORCE
	$(call record_inputs,$(SYNTH_VERSION))

$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth.sdc &: $(FLOW_DIR)/1_synth.sum
	@echo "synth: gatesyn tools/synth.tcl, log in $(FLOW_DIR)/1_synth.log"
	@rm -rf $(FLOW_DIR)/1_synth_stages
	@gatesyn tools/synth.tcl $(FLOW_DIR) $(RTL_FILES) > $(FLOW_DIR)/1_synth.log 2>&1 \
		|| { tail -40 $(FLOW_DIR)/1_synth.log; echo "synth: FAIL"; exit 1; }
	@grep -h "FLOW-040\|ERROR" $(FLOW_DIR)/1_synth.log || true
	cp flow/opn.sdc $(FLOW_DIR)/1_synth.sdc
	tclsh flow/unit_cells.tcl $(FLOW_DIR)/1_synth.v $(CELL_LEFS) > $(FLOW_DIR)/1_synth.units.txt
	@cat $(FLOW_DIR)/1_synth.units.txt

# Layout stages, each from the DEF sum of the one before
LAYOUT_FILES := flow/common.tcl flow/routing.tcl flow/opn.sdc $(GRADE_FILES) $(SIGNOFF_SDC) $(PLATFORM_FILES)

$(FLOW_DIR)/2_1_floorplan.sum: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl \
		flow/pins.tcl flow/taps.tcl flow/pdn.tcl $(PIN_SOURCE) $(LAYOUT_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/2_1_floorplan.v &: $(FLOW_DIR)/2_1_floorplan.sum
	$(call run_layout,2_1_floorplan,flow/floorplan.tcl)
	@grep -h "^floorplan:\|^macros: col" $(FLOW_DIR)/2_1_floorplan.log

# Scan flop swap hook, after the floorplan
$(FLOW_DIR)/2_2_scan_swap.sum: $(FLOW_DIR)/2_1_floorplan.def flow/hook.tcl $(wildcard flow/scan_swap.tcl) flow/unscanned.txt \
		$(LAYOUT_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_2_scan_swap.odb $(FLOW_DIR)/2_2_scan_swap.def $(FLOW_DIR)/2_2_scan_swap.v &: $(FLOW_DIR)/2_2_scan_swap.sum
	$(call run_layout,2_2_scan_swap,flow/hook.tcl,HOOK_IN=2_1_floorplan HOOK_OUT=2_2_scan_swap HOOK_SCRIPT=flow/scan_swap.tcl)
	@grep -h "^hook:\|^scan_swap: [0-9]* scan" $(FLOW_DIR)/2_2_scan_swap.log

$(FLOW_DIR)/3_1_global_place.sum: $(FLOW_DIR)/2_2_scan_swap.def flow/global_place.tcl $(LAYOUT_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/3_1_global_place.def $(FLOW_DIR)/3_1_global_place.v &: $(FLOW_DIR)/3_1_global_place.sum
	$(call run_layout,3_1_global_place,flow/global_place.tcl)
	@grep -h "^worst slack\|^tns" $(FLOW_DIR)/3_1_global_place.log

# Scan stitch hook, after the first global placement
$(FLOW_DIR)/3_2_scan_stitch.sum: $(FLOW_DIR)/3_1_global_place.def flow/hook.tcl $(wildcard flow/scan_stitch.tcl) flow/spares.tcl \
		$(LAYOUT_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/3_2_scan_stitch.def $(FLOW_DIR)/3_2_scan_stitch.v &: $(FLOW_DIR)/3_2_scan_stitch.sum
	$(call run_layout,3_2_scan_stitch,flow/hook.tcl,HOOK_IN=3_1_global_place HOOK_OUT=3_2_scan_stitch HOOK_SCRIPT="flow/scan_stitch.tcl flow/spares.tcl")
	@grep -h "^hook:\|^scan_stitch: core\|^spares:" $(FLOW_DIR)/3_2_scan_stitch.log

$(FLOW_DIR)/3_place.sum: $(FLOW_DIR)/3_2_scan_stitch.def flow/place.tcl $(LAYOUT_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.sum
	$(call run_layout,3_place,flow/place.tcl)
	@grep -h "^worst slack\|^tns\|^Design area" $(FLOW_DIR)/3_place.log

# Trial global route for congestion
$(FLOW_DIR)/3_place.congestion.txt: $(FLOW_DIR)/3_place.def flow/route_trial.tcl $(LAYOUT_FILES)
	$(call run_layout,3_place_route_trial,flow/route_trial.tcl)
	@awk '/GRT-0053/,/^$$/ { print } /GRT-0096/,/^Total/ { print } /GRT-9010|GRT-9011|GRT-0018|^worst slack|^tns/ { print }' \
		$(FLOW_DIR)/3_place_route_trial.log > $@
	@cat $@

# IR drop and the routing tracks that the grid takes
$(FLOW_DIR)/grid_report.txt: $(FLOW_DIR)/final.def flow/grid_report.tcl $(LAYOUT_FILES)
	$(call run_layout,grid_report,flow/grid_report.tcl)
	@cat $@

# Picture from the DEF, drawn by OpenROAD
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/3_place_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/3_place_picture.log; exit 1; }

# CI: the checks on the stitched global placement, whose stage also wrote the
# netlist for the equivalence check
ci-flow: $(FLOW_DIR)/3_2_scan_stitch.odb
	$(call run_layout,3_2_ci_checks,flow/ci_checks.tcl)
	@grep -h "^ci_checks:" $(FLOW_DIR)/3_2_ci_checks.log
	@echo "ci-flow: netlist in $(FLOW_DIR)/3_2_scan_stitch.v"

# Equivalence of that netlist with the RTL. eqcheck refuses paths through a
# link and inputs in its working folder, so it runs in the real build folder
# with its inputs one level down.
# EQ_NETLIST and EQ_NAME take another netlist of the flow, such as the
# routed final.v, into a folder of its own.
EQ_NETLIST ?= $(FLOW_DIR)/3_2_scan_stitch.v
EQ_NAME ?= eqcheck
EQ_DIR = $(realpath build)/$(patsubst build/%,%,$(FLOW_DIR))/$(EQ_NAME)
ci-equiv: $(EQ_NETLIST) tools/eqcheck_job.tcl
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from the RTL, log in $(EQ_DIR)/ref.log"
	@gatesyn ref --top opn $(addprefix --lib ,$(SLOW_LIBS)) \
		--remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; echo "eqcheck: FAIL, no reference"; exit 1; }
	@tclsh tools/eqcheck_job.tcl $(EQ_NETLIST) $(EQ_DIR) $(FLOW_DIR)/1_synth_stages \
		$(SLOW_LIBS)
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.log"
	@cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status)"; exit 1; fi
	@echo "eqcheck: PASS"

# Stages behind placement, repaired at the slow and the fast corner with the
# laypnr options of tools/layout_options.tcl
REPAIR_FILES := flow/corners.tcl flow/repair.sdc tools/layout_options.tcl $(LAYOUT_FILES)
REPAIR_ENV := LAYOUT_OPTIONS=tools/layout_options.tcl

# Run the clock report of stage $(1) at every corner into $(2), with SPEF $(3)
define report_clocks
	@rm -f $(2)
	@for corner in slow typical fast; do \
		CLOCK_STAGE=$(1) CLOCK_CORNER=$$corner CLOCK_OUT=$(2) CLOCK_SPEF=$(3) \
			laypnr -exit -no_splash -threads $(THREADS) flow/clock_report.tcl > $(FLOW_DIR)/$(1)_clocks_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/$(1)_clocks_$$corner.log; echo "clock report: FAIL"; exit 1; }; \
	done
	@{ echo "corner   clock    wires     registers    min    mean     max   skew   slew (ps)"; cat $(2); } > $(2).new
	@mv $(2).new $(2)
	@cat $(2)
endef

$(FLOW_DIR)/4_cts.sum: $(FLOW_DIR)/3_place.def flow/cts.tcl $(REPAIR_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def $(FLOW_DIR)/4_cts.v &: $(FLOW_DIR)/4_cts.sum
	$(call run_layout,4_cts,flow/cts.tcl,$(REPAIR_ENV))
	@grep -h "^cts:\|^worst slack\|^tns\|RSZ-0032\|^Design area" $(FLOW_DIR)/4_cts.log

$(FLOW_DIR)/4_cts.clocks.txt: $(FLOW_DIR)/4_cts.def flow/clock_report.tcl $(LAYOUT_FILES)
	$(call report_clocks,4_cts,$@,)

# Global route, with its congestion figures kept apart
$(FLOW_DIR)/5_1_global_route.sum: $(FLOW_DIR)/4_cts.def flow/global_route.tcl $(REPAIR_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/5_1_global_route.def $(FLOW_DIR)/5_1_global_route.v &: \
		$(FLOW_DIR)/5_1_global_route.sum
	$(call run_layout,5_1_global_route,flow/global_route.tcl,$(REPAIR_ENV))
	@awk '/GRT-0096/,/^$$/ { print } /GRT-9010|GRT-9011|GRT-0018|^global_route:|^worst slack|^tns/ { print }' \
		$(FLOW_DIR)/5_1_global_route.log > $(FLOW_DIR)/5_1_global_route.congestion.txt
	@cat $(FLOW_DIR)/5_1_global_route.congestion.txt

# Detailed route, which fails on any marker the router leaves
$(FLOW_DIR)/5_2_route.sum: $(FLOW_DIR)/5_1_global_route.def flow/route.tcl $(REPAIR_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.def $(FLOW_DIR)/5_2_route.v &: $(FLOW_DIR)/5_2_route.sum
	$(call run_layout,5_2_route,flow/route.tcl,$(REPAIR_ENV))
	@grep -h "^route:\|DRT-0199" $(FLOW_DIR)/5_2_route.log | tail -4

# Timing ECO on the extracted wires, which passes a closed layout on unchanged
$(FLOW_DIR)/5_3_eco.sum: $(FLOW_DIR)/5_2_route.def flow/route_eco.tcl $(REPAIR_FILES) $(KIT_DIR)/rcx_patterns.rules FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

# The grade's routed stages are extracted apart by OpenROAD, as sign-off
# extracts them, since the router's own extraction differs from it
define extract_apart
	@echo "$(1): openroad flow/extract.tcl, log in $(FLOW_DIR)/$(1)_extract.log"
	@EXTRACT_DEF=$(FLOW_DIR)/$(1).def EXTRACT_SPEF=$(FLOW_DIR)/$(1).spef \
		openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(FLOW_DIR)/$(1)_extract.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(1)_extract.log; echo "$(1): extraction FAIL"; exit 1; }
endef

$(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.def $(FLOW_DIR)/5_3_eco.v &: $(FLOW_DIR)/5_3_eco.sum
	$(if $(EXTRACT_APART),$(call extract_apart,5_2_route))
	$(call run_layout,5_3_eco,flow/route_eco.tcl,$(REPAIR_ENV) $(if $(EXTRACT_APART),ROUTED_SPEF=$(FLOW_DIR)/5_2_route.spef))
	@grep -h "^eco:\|DRT-0199" $(FLOW_DIR)/5_3_eco.log | tail -4

# Fill, final views and extraction
$(FLOW_DIR)/final.sum: $(FLOW_DIR)/5_3_eco.def flow/finish.tcl $(REPAIR_FILES) $(KIT_DIR)/rcx_patterns.rules FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef &: $(FLOW_DIR)/final.sum
	$(call run_layout,final,flow/finish.tcl,$(REPAIR_ENV) $(if $(EXTRACT_APART),ROUTED_SPEF=$(FLOW_DIR)/final.spef))
	$(if $(EXTRACT_APART),$(call extract_apart,final))
	@grep -h "^finish:\|DPL-0001\|^worst slack\|^tns\|^Design area" $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.clocks.txt: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef flow/clock_report.tcl $(LAYOUT_FILES)
	$(call report_clocks,final,$@,$(FLOW_DIR)/final.spef)

# Timing of the final layout in each mode at the slow and the fast corner.
# The grade is timed in OpenROAD from its DEF, as sign-off does, because the
# router's timer picks another reference register for the port budgets.
FINAL_TIMER = $(if $(EXTRACT_APART),ROUTED_DEF=$(FLOW_DIR)/final.def openroad,laypnr)
$(FLOW_DIR)/final.timing.txt: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef flow/final_report.tcl $(LAYOUT_FILES)
	@rm -f $@.new
	@for mode in func shift; do for corner in slow fast; do \
		REPORT_MODE=$$mode REPORT_CORNER=$$corner $(FINAL_TIMER) -exit -no_splash -threads $(THREADS) \
			flow/final_report.tcl > $(FLOW_DIR)/final_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/final_$${mode}_$$corner.log; echo "timing report: FAIL"; exit 1; }; \
		grep -h "^final_report:\|^worst slack\|^tns" $(FLOW_DIR)/final_$${mode}_$$corner.log >> $@.new; \
	done; done
	@mv $@.new $@
	@cat $@


# Endpoints under each timing exception, by mode
$(FLOW_DIR)/exceptions.txt: $(FLOW_DIR)/final.def flow/exception_report.tcl $(LAYOUT_FILES)
	@for mode in func shift; do \
		REPORT_MODE=$$mode laypnr -exit -no_splash -threads $(THREADS) flow/exception_report.tcl \
			> $(FLOW_DIR)/exceptions_$$mode.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/exceptions_$$mode.log; echo "exception report: FAIL"; exit 1; }; \
	done
	@cat $(FLOW_DIR)/exceptions_func.txt $(FLOW_DIR)/exceptions_shift.txt > $@
	@cat $@

# Worst setup slack by path class at each saved stage
CLASS_STAGES ?= 3_place 4_cts 5_1_global_route final
class-report: flow/class_report.tcl $(foreach stage,$(CLASS_STAGES),$(FLOW_DIR)/$(stage).odb)
	@rm -f $(FLOW_DIR)/class_report.txt
	@for stage in $(CLASS_STAGES); do \
		if [ $$stage = final ]; then timer="$(FINAL_TIMER)"; else timer=laypnr; fi; \
		CLASS_STAGE=$$stage env $$timer -exit -no_splash -threads $(THREADS) flow/class_report.tcl \
			> $(FLOW_DIR)/class_report_$$stage.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/class_report_$$stage.log; echo "class report: FAIL"; exit 1; }; \
		grep -h "^class_report:" $(FLOW_DIR)/class_report_$$stage.log >> $(FLOW_DIR)/class_report.txt; \
	done
	@cat $(FLOW_DIR)/class_report.txt

# The held test mode registers timed as data, at the slow and the fast corner
held-report: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/held_report.tcl flow/unscanned.txt
	@rm -f $(FLOW_DIR)/held_report.txt
	@for corner in ss ff; do \
		REPORT_CORNER=$$corner laypnr -exit -no_splash -threads $(THREADS) flow/held_report.tcl \
			> $(FLOW_DIR)/held_report_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/held_report_$$corner.log; echo "held report: FAIL"; exit 1; }; \
		grep -h "^held_report:" $(FLOW_DIR)/held_report_$$corner.log >> $(FLOW_DIR)/held_report.txt; \
	done
	@cat $(FLOW_DIR)/held_report.txt
