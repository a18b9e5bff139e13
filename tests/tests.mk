# Reference model, test vectors and the top-level testbench

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_TOP := dunnock_pwl_tb
BENCH_MODELS := sim/models/fakeram_256x64.v sim/models/ICGx1_ASAP7_75t_R.v
BENCH_TESTS := workload backpressure east_stall overrun_stale segment_limits error_steps start_segments \
  axi_errors core_reset axi_reset east_reset west_reset
# The bench's clock period, the level's core period (the bench counts in cycles)
BENCH_PERIOD_NS := $(if $(SPEED_GRADE),0.833333,0.869565)
VERIF_DIR := $(BUILD)/verif

# The ECO level and its speed grade run the patched testbench and model from their source
# copy (flow/source.mk) on the vectors of tests/cases/eco1, and their known faults apply to
# the patched RTL.
ifeq ($(PATCH_LEVEL),)
BENCH_SOURCE := tb
FAULT_SOURCE := rtl
FAULT_RTL_FILES := $(RTL_FILES)
else
BENCH_SOURCE := $(ECO_SOURCE)/tb
FAULT_SOURCE := $(ECO_SOURCE)/rtl
ECO_CASES := tests/cases/eco1
ECO_FAULTS := $(sort $(wildcard $(ECO_CASES)/bench_faults/*.patch))
BENCH_TESTS := $(filter-out axi_errors,$(BENCH_TESTS)) not_converged
endif
BENCH_FILES := $(BENCH_SOURCE)/dunnock_pwl_tb.sv
BENCH_INCLUDES := $(BENCH_SOURCE)/dunnock_pwl_checks.svh

ifeq ($(RTL_FILES),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
endif

# The bench takes the level's top and lane count from the bench defines of its design description,
# as the sign-off bench does. The release's description has none and the bench's defaults apply.
DESIGN_BENCH_DEFINES := $(shell $(PYTHON) -c 'import json; \
  defines = json.load(open("$(DESIGN_JSON)"))["bench"].get("defines") or []; \
  print(" ".join(defines if isinstance(defines, list) else ("%s=%s" % item for item in defines.items())))')
BENCH_DEFINES := +define+BOUND_CHECKS $(addprefix +define+,$(DESIGN_BENCH_DEFINES))
ifneq ($(LANES),3)
ifeq ($(filter DUT_LANES=$(LANES),$(DESIGN_BENCH_DEFINES)),)
$(error $(DESIGN_JSON) must give the bench define DUT_LANES=$(LANES))
endif
endif

ifneq ($(PATCH_LEVEL),)
FAULT_RTL_FILES := $(patsubst $(ECO_SOURCE)/%,%,$(RTL_FILES))
$(BENCH_FILES) $(BENCH_INCLUDES): $(ECO_SOURCE)/applied ;
endif

# Vectors by lane count: the release's three lanes in tests/cases, others in tests/cases/lanesN
CASE_LANES := 3 4

.PHONY: model-test cases cases-check bench bench-four-state bench-bad bench-faults

ifeq ($(PATCH_LEVEL),)
# Arithmetic self-test, then the same test on a file of wrong answers, which must fail
model-test:
	$(PYTHON) -m model.pwl_fp32
	$(PYTHON) -m model.pwl_model
	@mkdir -p $(VERIF_DIR)
	@if $(PYTHON) -m model.pwl_fp32 tests/cases/fp32_bad_vectors.txt > $(VERIF_DIR)/bad_vectors.log 2>&1; then \
	  echo "the arithmetic self-test passed wrong answers"; exit 1; \
	else echo "the arithmetic self-test rejects tests/cases/fp32_bad_vectors.txt"; fi

# Vectors of every lane count: regenerate in place, or regenerate aside and compare with the
# committed ones. The lane counts run side by side.
cases:
	@mkdir -p $(VERIF_DIR)
	@failed=0; for lanes in $(CASE_LANES); do \
	  $(PYTHON) -m model.gen_cases --lanes $$lanes > $(VERIF_DIR)/cases-$$lanes.log 2>&1 & \
	done; for lanes in $(CASE_LANES); do wait -n || failed=1; done; \
	for lanes in $(CASE_LANES); do cat $(VERIF_DIR)/cases-$$lanes.log; done; exit $$failed

cases-check:
	@rm -rf $(VERIF_DIR)/cases && mkdir -p $(VERIF_DIR)/cases
	@failed=0; for lanes in $(CASE_LANES); do \
	  folder=$$([ $$lanes = 3 ] || echo lanes$$lanes); \
	  $(PYTHON) -m model.gen_cases --lanes $$lanes $(VERIF_DIR)/cases/$$folder \
	    > $(VERIF_DIR)/cases/generate-$$lanes.log 2>&1 & \
	done; for lanes in $(CASE_LANES); do wait -n || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -5 $(VERIF_DIR)/cases/generate-*.log; exit 1; }
	@for lanes in $(CASE_LANES); do \
	  folder=$$([ $$lanes = 3 ] || echo lanes$$lanes); \
	  for test in $(BENCH_TESTS) bad_expectations; do \
	    diff -r -q tests/cases/$$folder/$$test $(VERIF_DIR)/cases/$$folder/$$test || exit 1; \
	  done; echo "tests/cases$${folder:+/$$folder} matches the generator at $$lanes lanes"; \
	done
else
# The same targets on the patched model, which writes only this level's lane count. The model
# runs from the source copy, because python -m puts the working folder first on its path.
ECO_VECTORS := $(ECO_CASES)/lanes$(LANES)

model-test: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && $(PYTHON) -m model.pwl_fp32
	cd $(ECO_SOURCE) && $(PYTHON) -m model.pwl_model
	@mkdir -p $(VERIF_DIR)
	@if (cd $(ECO_SOURCE) && $(PYTHON) -m model.pwl_fp32 $(CURDIR)/tests/cases/fp32_bad_vectors.txt) \
	    > $(VERIF_DIR)/bad_vectors.log 2>&1; then \
	  echo "the arithmetic self-test passed wrong answers"; exit 1; \
	else echo "the arithmetic self-test rejects tests/cases/fp32_bad_vectors.txt"; fi

cases: $(ECO_SOURCE)/applied
	@mkdir -p $(VERIF_DIR)
	@(cd $(ECO_SOURCE) && $(PYTHON) -m model.gen_cases --lanes $(LANES) $(CURDIR)/$(ECO_VECTORS)) \
	  > $(VERIF_DIR)/cases-$(LANES).log 2>&1; status=$$?; cat $(VERIF_DIR)/cases-$(LANES).log; exit $$status

cases-check: $(ECO_SOURCE)/applied
	@rm -rf $(VERIF_DIR)/cases && mkdir -p $(VERIF_DIR)/cases
	@(cd $(ECO_SOURCE) && $(PYTHON) -m model.gen_cases --lanes $(LANES) $(CURDIR)/$(VERIF_DIR)/cases/lanes$(LANES)) \
	  > $(VERIF_DIR)/cases/generate-$(LANES).log 2>&1 || { tail -5 $(VERIF_DIR)/cases/generate-$(LANES).log; exit 1; }
	@for test in $(BENCH_TESTS) bad_expectations; do \
	  [ -d $(ECO_VECTORS)/$$test ] || { echo "cases-check: $(ECO_VECTORS)/$$test is missing"; exit 1; }; \
	done
	diff -r -q $(ECO_VECTORS) $(VERIF_DIR)/cases/lanes$(LANES)
	@echo "$(ECO_VECTORS) matches the generator at $(LANES) lanes"

# Saturation of the NOT_CONVERGED counter, which the top-level runs are far too short to reach
.PHONY: count-saturation
COUNT_BENCH := tests/unit/eco1/tb_count_saturation.sv
COUNT_RTL := $(ECO_SOURCE)/rtl/pwl_event_counter.sv $(ECO_SOURCE)/rtl/pwl_regs.sv

count-saturation: $(ECO_SOURCE)/applied
	@rm -rf $(VERIF_DIR)/count && mkdir -p $(VERIF_DIR)/count
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --top-module tb_count_saturation \
	  --Mdir $(VERIF_DIR)/count -o bench $(COUNT_RTL) $(COUNT_BENCH) > $(VERIF_DIR)/count/build.log 2>&1 \
	  || { tail -30 $(VERIF_DIR)/count/build.log; exit 1; }
	@$(VERIF_DIR)/count/bench > $(VERIF_DIR)/count/run.log 2>&1; status=$$?; cat $(VERIF_DIR)/count/run.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS tb_count_saturation' $(VERIF_DIR)/count/run.log
endif

# Testbench in the two-state simulator, one run per test
BENCH_BUILD = $(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
  -I$(BENCH_SOURCE) $(BENCH_DEFINES) -o bench $(BENCH_MODELS)

$(VERIF_DIR)/verilator/bench: $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_MODELS) $(DESIGN_JSON)
	@mkdir -p $(VERIF_DIR)/verilator
	$(BENCH_BUILD) --Mdir $(VERIF_DIR)/verilator $(RTL_FILES) $(BENCH_FILES) \
	  > $(VERIF_DIR)/verilator/build.log 2>&1 || { tail -30 $(VERIF_DIR)/verilator/build.log; exit 1; }

bench: $(VERIF_DIR)/verilator/bench
	@failed=""; for test in $(BENCH_TESTS); do \
	  $(VERIF_DIR)/verilator/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(VERIF_DIR)/verilator/$$test.log 2>&1; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(VERIF_DIR)/verilator/$$test.log | tail -1); \
	  echo "$$test: $${last:-no verdict}"; [ "$$last" = "BENCH PASS" ] || failed="$$failed $$test"; \
	done; [ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# Testbench in the four-state simulator
bench-four-state:
	@[ -n "$(BENCH_FOUR_STATE)" ] || { echo "BENCH_FOUR_STATE is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(VERIF_DIR)/four_state
	@failed=""; for test in $(BENCH_TESTS); do \
	  $(BENCH_FOUR_STATE) --top $(BENCH_TOP) -I$(BENCH_SOURCE) $(BENCH_DEFINES) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(VERIF_DIR)/four_state/$$test.log 2>&1; \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(VERIF_DIR)/four_state/$$test.log | tail -1); \
	  echo "$$test: $${last:-no verdict}"; [ "$$last" = "BENCH PASS" ] || failed="$$failed $$test"; \
	done; [ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# The testbench must fail on vectors with wrong expectations
bench-bad: $(VERIF_DIR)/verilator/bench
	@$(VERIF_DIR)/verilator/bench +test=bad_expectations +period_ns=$(BENCH_PERIOD_NS) \
	  > $(VERIF_DIR)/verilator/bad_expectations.log 2>&1 || true
	@if grep -q "^BENCH FAIL" $(VERIF_DIR)/verilator/bad_expectations.log \
	  && [ $$(grep -c "^ERROR:" $(VERIF_DIR)/verilator/bad_expectations.log) -eq 3 ]; then \
	  echo "the testbench finds the three wrong expectations"; \
	else echo "the testbench missed wrong expectations"; exit 1; fi

# The testbench must fail on each known fault of tests/cases/bench_faults, applied to a copy of the RTL.
# Each patch names its runs and the messages that every one of them must print. In these, @LANES@
# stands for the level's lane count, and a message with @LANE@ must be printed for every lane. The
# derivative's top is derived again from the patched release top, as make derived-top does. Every
# fault has a target of its own, so make -j builds several at once.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_faults/*.patch))
FAULT_DIR ?= $(VERIF_DIR)/faults
FAULT_VERDICTS := $(patsubst tests/cases/bench_faults/%.patch,$(FAULT_DIR)/%.verdict,$(BENCH_FAULTS))
ifeq ($(PATCH_LEVEL),)
FAULT_PATCH := tests/cases/bench_faults/%.patch
FAULT_APPLY = patch -s -d $1 -p1 < $2
else
FAULT_VERDICTS += $(patsubst $(ECO_CASES)/bench_faults/%.patch,$(FAULT_DIR)/%.verdict,$(ECO_FAULTS))
FAULT_PATCH := %.patch
vpath %.patch tests/cases/bench_faults $(ECO_CASES)/bench_faults
endif
ifeq ($(TOP),dunnock_pwl)
FAULT_DERIVE := true
else ifeq ($(PATCH_LEVEL),)
FAULT_DERIVE = tclsh scripts/derive_top.tcl $1/rtl/dunnock_pwl.sv $1/rtl/$(TOP).sv
else
# The ECO patches the four-lane top alone, so a release fault on the release top is applied to
# the patched four-lane top instead, and nothing is derived.
FAULT_APPLY = sed 's|/rtl/dunnock_pwl\.sv$$|/rtl/$(TOP).sv|' $2 | patch -s -d $1 -p1
FAULT_DERIVE := true
endif

$(FAULT_DIR)/%.verdict: $(FAULT_PATCH) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_MODELS) FORCE
	@rm -rf $(FAULT_DIR)/$* $@ && mkdir -p $(FAULT_DIR)/$* && cp -r $(FAULT_SOURCE) $(FAULT_DIR)/$*/
	@folder=$(FAULT_DIR)/$*; runs=$$(sed -n 's/^run: //p' $<); \
	expects=$$(sed -n 's/^expect: //p' $< | sed 's/@LANES@/$(LANES)/g' | while read -r line; do \
	  if [[ "$$line" == *@LANE@* ]]; then for lane in $$(seq 0 $$(($(LANES) - 1))); do echo "$${line//@LANE@/$$lane}"; done; \
	  else echo "$$line"; fi; done); { \
	  if [ -z "$$runs" ]; then echo "missed $*: the patch names no run"; \
	  elif ! $(call FAULT_APPLY,$$folder,$<); then echo "missed $*: the patch does not apply"; \
	  elif ! $(call FAULT_DERIVE,$$folder) > $$folder/derive.log 2>&1; then \
	    echo "missed $*: the top was not derived, see $$folder/derive.log"; \
	  elif ! $(BENCH_BUILD) --Mdir $$folder/obj $(addprefix $$folder/,$(FAULT_RTL_FILES)) $(BENCH_FILES) \
	      > $$folder/build.log 2>&1; then echo "missed $*: build failed, see $$folder/build.log"; \
	  else for test in $$runs; do \
	    $$folder/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$folder/$$test.log 2>&1; \
	    missing=$$(echo "$$expects" | while read -r pattern; do \
	      [ -z "$$pattern" ] || grep -q -E -- "$$pattern" $$folder/$$test.log || echo "$$pattern"; done); \
	    if grep -q "^BENCH FAIL" $$folder/$$test.log && [ -z "$$missing" ]; \
	    then echo "caught $* $$test: $$(grep -m1 '^ERROR' $$folder/$$test.log | cut -c1-150)"; \
	    else echo "missed $* $$test: $${missing:-no BENCH FAIL}, see $$folder/$$test.log"; fi; \
	  done; fi; } > $@.new && mv $@.new $@

bench-faults: $(FAULT_VERDICTS)
	@[ -n "$(FAULT_VERDICTS)" ] || { echo "bench-faults: no patch in tests/cases/bench_faults"; exit 1; }
	@cat $(FAULT_VERDICTS)
	@if grep -q -v "^caught" $(FAULT_VERDICTS); then echo "bench-faults: the testbench missed a fault"; exit 1; fi
	@echo "bench-faults: the testbench fails on all $(words $(FAULT_VERDICTS)) known faults"
