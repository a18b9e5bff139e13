# Worst paths of the routed block by class

PATHS_DIR ?= $(BUILD)/paths
PATHS_DEF ?= $(PNR_DIR)/final.def
PATHS_SPEF_DIR ?= build/signoff/$(CONFIG)/parasitics
PATHS_SIGNOFF_REPORT ?= build/signoff/$(CONFIG)/report.json
PATHS_LISTS ?= func_SS_setup func_FF_hold shift_FF_hold
PATHS_THREADS ?= 4
PATHS_SHOWN ?= 10
PATHS_NEAR_PS ?= 50
PATHS_TOLERANCE_PS ?= 3
PATHS_CASES := tests/cases/worst_paths
PATHS_CASES_DIR ?= $(BUILD)/paths-cases
PATHS_BAD := unreadable_slack missing_report no_macro_write signoff_differs other_layout

.PHONY: worst-paths worst-paths-cases

# One timer session for each list (MODE_CORNER_CHECK), with that corner's libraries alone
worst-paths:
	@mkdir -p $(PATHS_DIR)
	@for list in $(PATHS_LISTS); do \
	  set -- $$(echo $$list | tr _ ' '); \
	  echo "worst paths: $$3 in mode $$1 at $$2, log in $(PATHS_DIR)/$$list.log"; \
	  PATHS_MODE=$$1 PATHS_CORNER=$$2 PATHS_CHECK=$$3 PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF_DIR)/$$2.spef \
	    PATHS_DIR=$(PATHS_DIR) PATHS_SHOWN=$(PATHS_SHOWN) PNR_THREADS=$(PATHS_THREADS) \
	    $(PNR) -no_splash -threads $(PATHS_THREADS) -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$$list.log 2>&1 \
	    || { grep -v '^\[' $(PATHS_DIR)/$$list.log | tail -20; exit 1; }; \
	  grep -q "^$$list: written to" $(PATHS_DIR)/$$list.log \
	    || { echo "worst paths: $$list ended early"; tail -20 $(PATHS_DIR)/$$list.log; exit 1; }; \
	done
	@tclsh scripts/worst_paths_summary.tcl $(PATHS_DIR) -signoff $(PATHS_SIGNOFF_REPORT) -lists "$(PATHS_LISTS)" \
	  -shown $(PATHS_SHOWN) -near $(PATHS_NEAR_PS) -tolerance $(PATHS_TOLERANCE_PS) > $(PATHS_DIR)/summary.txt; \
	  status=$$?; cat $(PATHS_DIR)/summary.txt; exit $$status

# The summary must pass the small case and fail every copy of it with one edit
worst-paths-cases:
	@tclsh scripts/worst_paths_summary.tcl $(PATHS_CASES) -signoff $(PATHS_CASES)/report.json -lists func_SS_setup \
	  -shown 2 > /dev/null || { echo "worst-paths-cases: the good case fails"; exit 1; }
	@for bad in $(PATHS_BAD); do \
	  rm -rf $(PATHS_CASES_DIR)/$$bad; mkdir -p $(PATHS_CASES_DIR)/$$bad; \
	  for file in $(PATHS_CASES)/func_SS_setup* $(PATHS_CASES)/report.json; do \
	    sed -f $(PATHS_CASES)/$$bad.sed $$file > $(PATHS_CASES_DIR)/$$bad/$$(basename $$file); \
	  done; \
	  tclsh scripts/worst_paths_summary.tcl $(PATHS_CASES_DIR)/$$bad -signoff $(PATHS_CASES_DIR)/$$bad/report.json \
	    -lists func_SS_setup -shown 2 > $(PATHS_CASES_DIR)/$$bad.log 2>&1; status=$$?; \
	  [ $$status -eq 1 ] && grep -q '^FAIL' $(PATHS_CASES_DIR)/$$bad.log \
	    || { echo "worst-paths-cases: $$bad ended with $$status and no FAIL line"; cat $(PATHS_CASES_DIR)/$$bad.log; exit 1; }; \
	  echo "$$bad: $$(grep -m1 '^FAIL' $(PATHS_CASES_DIR)/$$bad.log)"; \
	done; echo "worst-paths-cases: the good case passes and every bad case fails"
