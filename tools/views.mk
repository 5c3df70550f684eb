# Hand-off views of the routed block

# Each view keeps a sum file of its inputs' content, as the flow's stages do,
# so it is written again only when one of them changes
VIEW_DIR := build/views
VIEW_CORNERS := ss tt ff
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/opn_$(corner).lib)
VIEW_COPIES := $(VIEW_DIR)/opn.gds $(VIEW_DIR)/opn.v $(VIEW_DIR)/opn.spef
VIEWS := $(VIEW_COPIES) $(VIEW_DIR)/opn.lef $(VIEW_LIBS) $(VIEW_DIR)/opn.sdc

.PHONY: views check-views

views: $(VIEWS)
	@echo "views: $(VIEW_DIR) holds $(notdir $(VIEWS))"

# Run one view script, $(1) the log's name, $(2) the script, $(3) its settings
define run_view
	@echo "$(1): laypnr $(2), log in $(VIEW_DIR)/$(1).log"
	@VIEW_DIR=$(VIEW_DIR) $(3) laypnr -exit -no_splash -threads $(THREADS) $(2) > $(VIEW_DIR)/$(1).log 2>&1 \
		|| { tail -40 $(VIEW_DIR)/$(1).log; echo "$(1): FAIL"; exit 1; }
	@grep -h "^view_[a-z]*:\|^worst slack" $(VIEW_DIR)/$(1).log
endef

# GDS, netlist without supply pins and extracted parasitics, as the flow
# wrote them
$(VIEW_COPIES:=.sum): $(VIEW_DIR)/opn.%.sum: $(FLOW_DIR)/final.% FORCE
	$(call record_inputs,true)

$(VIEW_COPIES): $(VIEW_DIR)/opn.%: $(VIEW_DIR)/opn.%.sum
	@cp $(FLOW_DIR)/final.$* $@.new
	@mv $@.new $@
	@echo "views: wrote $@"

# Constraints of the functional mode for integration, without driving cells
$(VIEW_DIR)/opn.sdc.sum: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/view_sdc.tcl flow/opn.sdc \
		$(SIGNOFF_SDC) $(PLATFORM_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(VIEW_DIR)/opn.sdc: $(VIEW_DIR)/opn.sdc.sum
	$(call run_view,view_sdc,flow/view_sdc.tcl)

# LEF abstract
$(VIEW_DIR)/opn.lef.sum: $(FLOW_DIR)/final.odb flow/view_abstract.tcl $(PLATFORM_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(VIEW_DIR)/opn.lef: $(VIEW_DIR)/opn.lef.sum
	$(call run_view,view_abstract,flow/view_abstract.tcl)

# Timing model of each corner, one session each
$(VIEW_LIBS:=.sum): $(VIEW_DIR)/opn_%.lib.sum: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(VIEW_DIR)/opn.sdc \
		flow/view_timing.tcl $(PLATFORM_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(VIEW_LIBS): $(VIEW_DIR)/opn_%.lib: $(VIEW_DIR)/opn_%.lib.sum
	$(call run_view,view_timing_$*,flow/view_timing.tcl,VIEW_CORNER=$*)

# Read the views back in OpenSTA and hold them against each other
check-views: $(VIEWS) scripts/check_views.tcl flow/platform.tcl
	@echo "check-views: sta scripts/check_views.tcl, log in $(VIEW_DIR)/check_views.log"
	@VIEW_DIR=$(VIEW_DIR) sta -no_splash -exit scripts/check_views.tcl > $(VIEW_DIR)/check_views.log 2>&1; \
		grep "^check_views:" $(VIEW_DIR)/check_views.log; \
		grep -q "^check_views: PASS$$" $(VIEW_DIR)/check_views.log \
		|| { tail -20 $(VIEW_DIR)/check_views.log; echo "check-views: FAIL"; exit 1; }
