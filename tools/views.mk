# Hand-off views of the routed block

# Each view keeps a sum file of its inputs' content, as the flow's stages do,
# so it is written again only when one of them changes
.PHONY: views

views: $(VIEWS)
	@echo "views: $(VIEW_DIR) holds $(notdir $(VIEWS))"
	@$(MAKE) --no-print-directory release-views-built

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

# Constraints of each mode for integration, without driving cells
$(VIEW_SDCS:=.sum): $(VIEW_DIR)/opn_%.sdc.sum: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/view_sdc.tcl \
		flow/common.tcl flow/opn.sdc $(GRADE_FILES) $(SIGNOFF_SDC) $(PLATFORM_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(VIEW_SDCS): $(VIEW_DIR)/opn_%.sdc: $(VIEW_DIR)/opn_%.sdc.sum
	$(call run_view,view_sdc_$*,flow/view_sdc.tcl,VIEW_MODE=$*)

# LEF abstract
$(VIEW_DIR)/opn.lef.sum: $(FLOW_DIR)/final.odb flow/view_abstract.tcl flow/common.tcl $(GRADE_FILES) \
		$(PLATFORM_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(VIEW_DIR)/opn.lef: $(VIEW_DIR)/opn.lef.sum
	$(call run_view,view_abstract,flow/view_abstract.tcl)

# Timing model of each corner in the functional mode, one session each
$(VIEW_LIBS:=.sum): $(VIEW_DIR)/opn_%.lib.sum: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef \
		$(VIEW_DIR)/opn_func.sdc flow/view_timing.tcl flow/common.tcl $(GRADE_FILES) $(PLATFORM_FILES) FORCE
	$(call record_inputs,$(LAYOUT_VERSION))

$(VIEW_LIBS): $(VIEW_DIR)/opn_%.lib: $(VIEW_DIR)/opn_%.lib.sum
	$(call run_view,view_timing_$*,flow/view_timing.tcl,VIEW_CORNER=$*)
