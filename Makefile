# Operand network build

# Stages rerun when the content of their inputs changes (see tools/flow.mk)
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the installed flow scripts, whose platforms/asap7 holds the kit)
endif
PLATFORM_DIR := build/platform
KIT_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
RTL_SOURCES := rtl/opn_pkg.sv $(filter-out rtl/opn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Speed grade: release 1.0 by default, or GRADE=1200 for the 1.2 GHz grade of
# release 2.0, which lays out the RTL of release 1.1 in a build folder of its
# own. Scripts and constraints take the grade from OPN_GRADE.
# Outline: OUTLINE=compact for release 3.0, the RTL of release 1.1 at 1.0 GHz
# in the compact outline, in build/compact. Scripts take it from OPN_OUTLINE.
# ARRANGEMENT names a floorplan trial of that outline, built into a folder of
# its own; the kept arrangement is the part's, in build/compact/flow.
GRADE ?=
OUTLINE ?=
ARRANGEMENT ?=
COMPACT_ARRANGEMENT := stacks
ifeq ($(GRADE)$(OUTLINE),)
FLOW_DIR := build/flow
RTL_FILES := $(RTL_SOURCES)
GRADE_FILES :=
else ifeq ($(GRADE)-$(OUTLINE),1200-)
GRADE_DIR := build/grade_1200
FLOW_DIR := $(GRADE_DIR)/flow
RTL_FILES := $(addprefix $(GRADE_DIR)/src/,$(RTL_SOURCES))
GRADE_FILES := flow/grade_1200.tcl flow/opn_1200.sdc flow/held_rtl.sdc eco/scan_exit/opn_eco.sdc flow/extract.tcl
GRADE_PERIOD_NS := 0.833
EXTRACT_APART := 1
PIN_SOURCE := build/flow/2_1_floorplan.def
export OPN_GRADE := 1200
else ifeq ($(GRADE)-$(OUTLINE),-compact)
GRADE_DIR := build/compact
FLOW_DIR := $(GRADE_DIR)/$(if $(filter-out $(COMPACT_ARRANGEMENT),$(ARRANGEMENT)),trial_$(ARRANGEMENT),flow)
RTL_FILES := $(addprefix $(GRADE_DIR)/src/,$(RTL_SOURCES))
GRADE_FILES := flow/outline_compact.tcl flow/macros_compact.tcl flow/place_compact.tcl flow/opn_compact.sdc flow/held_rtl.sdc \
	eco/scan_exit/opn_eco.sdc flow/extract.tcl
GRADE_PERIOD_NS := 1.0
EXTRACT_APART := 1
PIN_SOURCE := build/flow/2_1_floorplan.def
export OPN_OUTLINE := compact
export OPN_ARRANGEMENT := $(or $(ARRANGEMENT),$(COMPACT_ARRANGEMENT))
else
$(error GRADE must be empty, for release 1.0, or 1200; OUTLINE empty or compact, and not both)
endif
export FLOW_DIR

# A part that takes release 1.0's pins builds 1.0's floorplan first, in a make
# of release 1.0's own, with none of the part's settings in its environment
ifneq ($(PIN_SOURCE),)
$(PIN_SOURCE): FORCE
	@env -u OPN_GRADE -u OPN_OUTLINE -u OPN_ARRANGEMENT -u FLOW_DIR \
		$(MAKE) --no-print-directory GRADE= OUTLINE= ARRANGEMENT= $@
endif

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: platform check-platform check-platform-bad synth floorplan global-place place route-trial \
	picture grid-report cts global-route route route-eco final clock-report timing-report exception-report \
	ci-flow ci-equiv clean-flow class-report held-report

# Reduced technology
platform: $(PLATFORM_DIR)/asap7_tech_m7.lef
check-platform: platform
	tclsh flow/check_platform.tcl $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/asap7_tech_m7.lef

# Layers above M7 left in by mistake must fail the check
check-platform-bad: platform
	@mkdir -p $(PLATFORM_DIR)/cases
	sed '/^END M7$$/r tests/cases/layers_above_m7.lef' $(PLATFORM_DIR)/asap7_tech_m7.lef \
		> $(PLATFORM_DIR)/cases/above_m7.lef
	@if tclsh flow/check_platform.tcl $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
		$(PLATFORM_DIR)/cases/above_m7.lef > $(PLATFORM_DIR)/cases/above_m7.log; then \
		cat $(PLATFORM_DIR)/cases/above_m7.log; \
		echo "check-platform-bad: the check passed a file with M8"; exit 1; fi
	@cat $(PLATFORM_DIR)/cases/above_m7.log
	@grep -q "FAIL layer M8 above M7" $(PLATFORM_DIR)/cases/above_m7.log
	@echo "check-platform-bad: the check failed on M8, as it must"

# Flow stages
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_2_scan_swap.odb
global-place: $(FLOW_DIR)/3_2_scan_stitch.odb
place: $(FLOW_DIR)/3_place.odb
route-trial: $(FLOW_DIR)/3_place.congestion.txt
picture: $(FLOW_DIR)/3_place.png
grid-report: $(FLOW_DIR)/grid_report.txt
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_global_route.odb
route: $(FLOW_DIR)/5_2_route.odb
route-eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/final.odb
clock-report: $(FLOW_DIR)/4_cts.clocks.txt $(FLOW_DIR)/final.clocks.txt
timing-report: $(FLOW_DIR)/final.timing.txt
exception-report: $(FLOW_DIR)/exceptions.txt

clean-flow:
	rm -rf $(FLOW_DIR) $(PLATFORM_DIR)

include scripts/grade.mk
include tools/flow.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/xprop.mk
include scripts/check_floorplan.mk
include scripts/clock_rule.mk
include scripts/checks.mk
include scripts/views.mk
include tools/views.mk
include tools/eco.mk
include scripts/formal.mk
include scripts/bench_periods.mk
include scripts/unit.mk
