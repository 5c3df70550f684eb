# Sources and design description of the 1.2 GHz grade and the compact outline

# Both build the RTL and testbench of release 1.1: the frozen sources with the
# scan exit change applied to a copy, at the part's clock period
GRADE_PATCHES := eco/scan_exit/rtl.patch eco/scan_exit/tb.patch

ifneq ($(GRADE_DIR),)
$(RTL_FILES) $(GRADE_DIR)/design.json &: $(RTL_SOURCES) $(wildcard tb/*.sv) design.json $(GRADE_PATCHES) \
		scripts/grade_design.py
	@rm -rf $(GRADE_DIR)/src && mkdir -p $(GRADE_DIR)/src
	@cp -r rtl tb $(GRADE_DIR)/src/
	@for patch in $(GRADE_PATCHES); do \
		patch -p1 -d $(GRADE_DIR)/src -F0 --no-backup-if-mismatch -s -i $(abspath $$patch) || exit 1; done
	python3 scripts/grade_design.py --design design.json --source $(GRADE_DIR)/src --period-ns $(GRADE_PERIOD_NS) \
		--out $(GRADE_DIR)/design.json

.PHONY: grade-source
grade-source: $(RTL_FILES) $(GRADE_DIR)/design.json
endif
