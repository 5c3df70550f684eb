# GDS, its layer check and pictures of the routed block

GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VT_TAGS := $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/platform.tcl vt_tags)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt
LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
GDS_LEFS := $(PLATFORM_DIR)/asap7_tech_m7.lef $(CELL_LEFS)

.PHONY: gds check-gds check-gds-bad pictures

# Merge the routed DEF with the cells' layout. The SRAM has no layout in the
# kit and stays an empty cell, which sign-off takes for a black box. The
# rule serves every routed folder under build, the ECOs' included.
build/%/final.gds: build/%/final.def flow/merge_gds.py $(GDS_LEFS) $(CELL_GDS) $(KIT_LYT)
	$(GDS_PYTHON) flow/merge_gds.py --def $< --lyt $(KIT_LYT) $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(CELL_GDS)) --black-box fakeram7_256x34 --out $@.new
	@mv $@.new $@

gds: $(FLOW_DIR)/final.gds

check-gds: $(FLOW_DIR)/final.gds
	$(GDS_PYTHON) scripts/check_gds_layers.py $< --layer-map $(LAYER_MAP)

# Add an M8 strap and a V7 via, and pass only if the check then fails
check-gds-bad: $(FLOW_DIR)/final.gds
	@mkdir -p $(FLOW_DIR)/cases
	$(GDS_PYTHON) tests/cases/gds_above_m7.py $< $(FLOW_DIR)/cases/above_m7.gds
	@if $(GDS_PYTHON) scripts/check_gds_layers.py $(FLOW_DIR)/cases/above_m7.gds --layer-map $(LAYER_MAP) \
		> $(FLOW_DIR)/cases/above_m7.log; then \
		cat $(FLOW_DIR)/cases/above_m7.log; echo "check-gds-bad: the check passed a GDS with M8"; exit 1; fi
	@cat $(FLOW_DIR)/cases/above_m7.log
	@grep -q "FAIL layer M8 above M7" $(FLOW_DIR)/cases/above_m7.log
	@grep -q "FAIL layer V7 above M7" $(FLOW_DIR)/cases/above_m7.log
	@echo "check-gds-bad: the check failed on M8 and V7, as it must"

# Routed layout, and the worst setup and hold path of each mode and corner
PICTURE_RUNS := func.slow func.fast shift.slow shift.fast
PICTURES := $(FLOW_DIR)/final.png $(foreach run,$(PICTURE_RUNS),$(FLOW_DIR)/final.$(run).setup.png)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PREFIX=$(FLOW_DIR)/final PICTURE_WIDTH=1000 \
		openroad -threads $(THREADS) -no_splash -exit flow/pictures.tcl > $(FLOW_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

$(FLOW_DIR)/final.%.setup.png $(FLOW_DIR)/final.%.hold.png &: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef \
		flow/pictures.tcl flow/opn.sdc
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_SPEF=$(FLOW_DIR)/final.spef \
		PICTURE_MODE=$(word 1,$(subst ., ,$*)) PICTURE_CORNER=$(word 2,$(subst ., ,$*)) \
		PICTURE_PREFIX=$(FLOW_DIR)/final.$* PICTURE_WIDTH=1000 \
		openroad -threads $(THREADS) -no_splash -exit flow/pictures.tcl > $(FLOW_DIR)/final_picture_$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/final_picture_$*.log; exit 1; }
	@grep -A4 "^Endpoint" $(FLOW_DIR)/final_picture_$*.log | grep "MET\|VIOLATED" | head -4

pictures: $(PICTURES)
