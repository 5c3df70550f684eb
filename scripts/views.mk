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

# Hand-off views, written by the rules in tools/views.mk. The 1.2 GHz grade
# writes its own beside its layout, and its abstract must match release
# 1.0's, since it takes the same place in the chip.
# The compact outline writes its own too; its abstract has its own size and
# must hold 1.0's pins in their order along each edge.
VIEW_DIR := $(if $(GRADE_DIR),$(GRADE_DIR)/views,build/views)
VIEW_REFERENCE := $(if $(filter compact,$(OPN_OUTLINE)),,$(if $(GRADE_DIR),build/views/opn.lef))
VIEW_ORDER_REFERENCE := $(if $(filter compact,$(OPN_OUTLINE)),build/views/opn.lef)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/opn_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/opn_$(mode).sdc)
VIEW_COPIES := $(VIEW_DIR)/opn.gds $(VIEW_DIR)/opn.v $(VIEW_DIR)/opn.spef
VIEWS := $(VIEW_COPIES) $(VIEW_DIR)/opn.lef $(VIEW_LIBS) $(VIEW_SDCS)
VIEW_CHECKS := scripts/check_common.tcl scripts/check_views.tcl scripts/check_models.tcl \
	scripts/check_abstract.tcl scripts/check_layout_view.py scripts/check_gds_layers.py flow/platform.tcl

.PHONY: check-views check-views-bad

# Read the views in $(1) back, each in the tool that a chip team reads it
# with, and fail if any check fails. The timing model check needs the clock
# arrivals that the netlist check records, so the two run in this order.
# The budgets are those of the grade in VIEW_GRADE, as its constraints set
# them.
VIEW_GRADE ?= $(or $(OPN_GRADE),1000)

define check_views
	@rm -f $(1)/check_*.log $(1)/check_ss_ports.txt
	@echo "check-views: $(1), logs in $(1)/check_*.log, budgets of grade $(VIEW_GRADE)"
	@status=0; \
	VIEW_DIR=$(1) VIEW_GRADE=$(VIEW_GRADE) sta -no_splash -exit scripts/check_views.tcl > $(1)/check_views.log 2>&1 \
		|| status=1; \
	grep "^check_views:" $(1)/check_views.log; \
	VIEW_DIR=$(1) sta -no_splash -exit scripts/check_models.tcl > $(1)/check_models.log 2>&1 || status=1; \
	grep "^check_models:" $(1)/check_models.log; \
	VIEW_DIR=$(1) VIEW_DEF=$(FLOW_DIR)/final.def VIEW_REFERENCE=$(VIEW_REFERENCE) \
		VIEW_ORDER_REFERENCE=$(VIEW_ORDER_REFERENCE) openroad -no_splash -exit -threads 1 \
		scripts/check_abstract.tcl > $(1)/check_abstract.log 2>&1 || status=1; \
	grep "^check_abstract:" $(1)/check_abstract.log; \
	$(GDS_PYTHON) scripts/check_layout_view.py $(1) --layer-map $(LAYER_MAP) > $(1)/check_layout.log 2>&1 || status=1; \
	grep "^check_layout:" $(1)/check_layout.log; \
	for check in views models abstract layout; do \
		tail -1 $(1)/check_$$check.log | grep -q "^check_$$check: PASS$$" || status=1; \
	done; \
	exit $$status
endef

check-views: $(VIEWS) $(VIEW_CHECKS)
	$(call check_views,$(VIEW_DIR))
	@echo "check-views: $(VIEW_DIR) PASS"
ifeq ($(ECO_VIEWS_NESTED)$(GRADE)$(OUTLINE),)
	@for name in $(ECO_NAMES); do \
		if [ ! -f build/eco/$$name/final.odb ]; then \
			echo "check-views: building release $$name first"; \
			$(MAKE) --no-print-directory eco ECO=$$name > build/eco_$$name.log 2>&1 \
				|| { tail -20 build/eco_$$name.log; echo "check-views: FAIL, no layout of $$name"; exit 1; }; fi; \
		$(MAKE) --no-print-directory eco-check-views ECO=$$name || { echo "check-views: FAIL in $$name"; exit 1; }; \
		echo "check-views: build/eco/$$name/views PASS"; done
	@$(MAKE) --no-print-directory grade-check-views || { echo "check-views: FAIL in the 1.2 GHz grade"; exit 1; }
	@$(MAKE) --no-print-directory compact-check-views || { echo "check-views: FAIL in the compact outline"; exit 1; }
endif
	@echo "check-views: PASS"

# Break every view in a copy of the folder and pass only if each check then
# fails as listed by the script that broke them. A netlist that does not link
# is checked in a folder of its own, because nothing else can be timed on it.
# For the grade, a pin moved along its edge must fail the comparison of
# abstracts, and the good views read against release 1.0's settings must
# fail its budgets. A folder's variables.txt holds the make variables that
# its checks run with.
BAD_VIEW_DIR := $(VIEW_DIR)/bad

check-views-bad: $(VIEWS) $(VIEW_CHECKS) tests/cases/broken_views.py
	$(GDS_PYTHON) tests/cases/broken_views.py $(VIEW_DIR) $(BAD_VIEW_DIR) --grade $(VIEW_GRADE) \
		$(if $(VIEW_REFERENCE),--moved-pin) $(if $(VIEW_ORDER_REFERENCE),--swapped-pins)
	@for folder in $$(cut -d'|' -f1 $(BAD_VIEW_DIR)/expected.txt | uniq); do \
		if $(MAKE) --no-print-directory check-views-in VIEW_CHECK_DIR=$(BAD_VIEW_DIR)/$$folder \
			$$(cat $(BAD_VIEW_DIR)/$$folder/variables.txt 2>/dev/null); then \
			echo "check-views-bad: the checks passed the views in $(BAD_VIEW_DIR)/$$folder"; exit 1; fi; \
	done
	@missing=0; \
	while IFS='|' read -r folder start detail; do \
		if grep -hF "$$start" $(BAD_VIEW_DIR)/$$folder/check_*.log | grep -qF "$$detail"; then \
			echo "check-views-bad: seen in $$folder: $$start ... $$detail"; \
		else \
			echo "check-views-bad: not seen in $$folder: $$start ... $$detail"; missing=1; \
		fi; \
	done < $(BAD_VIEW_DIR)/expected.txt; \
	exit $$missing
	@echo "check-views-bad: every check failed on its broken view in $(BAD_VIEW_DIR), as it must"
ifeq ($(ECO_VIEWS_NESTED)$(GRADE)$(OUTLINE),)
	@$(MAKE) --no-print-directory grade-check-views-bad || { echo "check-views-bad: FAIL in the 1.2 GHz grade"; exit 1; }
	@$(MAKE) --no-print-directory compact-check-views-bad || { echo "check-views-bad: FAIL in the compact outline"; exit 1; }
endif

# Check the views in any folder
.PHONY: check-views-in
check-views-in:
	$(call check_views,$(VIEW_CHECK_DIR))

# Hand-off views of an ECO's layout, by the same scripts and rules as the
# block's. They run in a folder of links where build/flow is the ECO's
# folder and flow/opn.sdc carries the ECO's own constraints after the
# block's, so that the scripts and the frozen layout stay as they are. The
# ECO's layout files are taken as they are and never rebuilt there.
# No release is an ECO layout now: release 1.1's change is laid out anew in
# releases 2.0 and 3.0, so make views and make check-views build no ECO.
ECO_NAMES :=
ECO_VIEW_ROOT = build/eco/$(ECO)/view_root
ECO_VIEW_FILES := $(addprefix -o build/flow/final.,odb def v spef gds)
ECO_VIEW_SDC = $(wildcard eco/$(ECO)/opn_eco.sdc)

.PHONY: eco-view-root eco-views eco-check-views

eco-view-root:
	@test -n "$(ECO)" || { echo "eco-views: name the change, ECO=NAME"; exit 1; }
	@test -f build/eco/$(ECO)/final.odb || { echo "eco-views: no layout in build/eco/$(ECO), run make eco ECO=$(ECO)"; exit 1; }
	@rm -rf $(ECO_VIEW_ROOT) && mkdir -p $(ECO_VIEW_ROOT)/build $(ECO_VIEW_ROOT)/flow build/eco/$(ECO)/views
	@for entry in *; do \
		case $$entry in build|flow) ;; *) ln -s $(CURDIR)/$$entry $(ECO_VIEW_ROOT)/$$entry ;; esac; done
	@for file in flow/*; do \
		[ "$$file" = flow/opn.sdc ] || ln -s $(CURDIR)/$$file $(ECO_VIEW_ROOT)/$$file; done
	@{ cat flow/opn.sdc; for sdc in $(ECO_VIEW_SDC); do echo; echo "# From $$sdc"; cat $$sdc; done; } \
		> $(ECO_VIEW_ROOT)/flow/opn.sdc
	@ln -s $(CURDIR)/build/eco/$(ECO) $(ECO_VIEW_ROOT)/build/flow
	@ln -s $(CURDIR)/build/platform $(ECO_VIEW_ROOT)/build/platform
	@echo "eco-views: $(ECO_VIEW_ROOT) runs the view scripts on build/eco/$(ECO), constraints flow/opn.sdc $(ECO_VIEW_SDC)"

eco-views: eco-view-root
	@cd $(ECO_VIEW_ROOT) && $(MAKE) --no-print-directory $(ECO_VIEW_FILES) views VIEW_DIR=build/flow/views \
		ECO_VIEWS_NESTED=1
	@echo "eco-views: build/eco/$(ECO)/views holds the views of the change"

eco-check-views: eco-views
	@cd $(ECO_VIEW_ROOT) && $(MAKE) --no-print-directory $(ECO_VIEW_FILES) check-views VIEW_DIR=build/flow/views \
		ECO_VIEWS_NESTED=1

# With make views, the views of each release whose ECO layout is built; a
# release whose layout is not built yet is named, and make check-views
# builds it before reading its views back. The grade's views follow once its
# layout is built.
.PHONY: release-views-built
release-views-built:
ifeq ($(ECO_VIEWS_NESTED)$(GRADE)$(OUTLINE),)
	@for name in $(ECO_NAMES); do \
		if [ -f build/eco/$$name/final.odb ]; then \
			$(MAKE) --no-print-directory eco-views ECO=$$name || exit 1; \
		else echo "views: $$name has no layout yet (make eco ECO=$$name), so its views are not written now"; fi; \
	done
	@if [ -f $(GRADE_VIEW_FLOW)/final.odb ]; then \
		$(MAKE) --no-print-directory grade-views || exit 1; \
	else echo "views: the 1.2 GHz grade has no layout yet (make final gds GRADE=1200)," \
		"so its views are not written now"; fi
	@if [ -f $(COMPACT_VIEW_FLOW)/final.odb ]; then \
		$(MAKE) --no-print-directory compact-views || exit 1; \
	else echo "views: the compact outline has no layout yet (make final gds OUTLINE=compact)," \
		"so its views are not written now"; fi
else
	@true
endif

# Hand-off views of the 1.2 GHz grade, and their read-back, from its routed
# database in a make of its own. The layout files are taken as they are and
# never rebuilt there, and a grade without them fails.
GRADE_VIEW_FLOW := build/grade_1200/flow
GRADE_VIEW_MAKE = $(MAKE) --no-print-directory GRADE=1200 $(addprefix -o $(GRADE_VIEW_FLOW)/final.,odb def v spef gds)

.PHONY: grade-layout grade-views grade-check-views grade-check-views-bad

grade-layout:
	@for file in final.odb final.def final.v final.spef final.gds; do \
		test -f $(GRADE_VIEW_FLOW)/$$file || { echo "grade-views: FAIL, no $(GRADE_VIEW_FLOW)/$$file" \
			"(make final gds GRADE=1200), so the grade's views cannot be written or read"; exit 1; }; done

grade-views: grade-layout
	@$(GRADE_VIEW_MAKE) views

grade-check-views: grade-layout
	@$(GRADE_VIEW_MAKE) check-views

grade-check-views-bad: grade-layout
	@$(GRADE_VIEW_MAKE) check-views-bad

# Hand-off views of the compact outline (release 3.0), and their read-back,
# from its routed database in a make of its own, as for the grade
COMPACT_VIEW_FLOW := build/compact/flow
COMPACT_VIEW_MAKE = $(MAKE) --no-print-directory OUTLINE=compact $(addprefix -o $(COMPACT_VIEW_FLOW)/final.,odb def v spef gds)

.PHONY: compact-layout compact-views compact-check-views compact-check-views-bad

compact-layout:
	@for file in final.odb final.def final.v final.spef final.gds; do \
		test -f $(COMPACT_VIEW_FLOW)/$$file || { echo "compact-views: FAIL, no $(COMPACT_VIEW_FLOW)/$$file" \
			"(make final gds OUTLINE=compact), so the compact part's views cannot be written or read"; exit 1; }; done

compact-views: compact-layout
	@$(COMPACT_VIEW_MAKE) views

compact-check-views: compact-layout
	@$(COMPACT_VIEW_MAKE) check-views

compact-check-views-bad: compact-layout
	@$(COMPACT_VIEW_MAKE) check-views-bad
