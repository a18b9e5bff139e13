# Reference model, test vectors and the top-level testbench

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_TOP := dunnock_pwl_tb
BENCH_FILES := tb/dunnock_pwl_tb.sv
BENCH_INCLUDES := tb/dunnock_pwl_checks.svh
BENCH_DEFINES := +define+BOUND_CHECKS
BENCH_MODELS := sim/models/fakeram_256x64.v sim/models/ICGx1_ASAP7_75t_R.v
BENCH_TESTS := workload backpressure east_stall overrun_stale segment_limits error_steps start_segments \
  axi_errors core_reset axi_reset
BENCH_PERIOD_NS := 0.869565
VERIF_DIR := build/verif

ifeq ($(RTL_FILES),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

.PHONY: model-test cases cases-check bench bench-four-state bench-bad bench-faults

# Arithmetic self-test, then the same test on a file of wrong answers, which must fail
model-test:
	$(PYTHON) -m model.pwl_fp32
	$(PYTHON) -m model.pwl_model
	@mkdir -p $(VERIF_DIR)
	@if $(PYTHON) -m model.pwl_fp32 tests/cases/fp32_bad_vectors.txt > $(VERIF_DIR)/bad_vectors.log 2>&1; then \
	  echo "the arithmetic self-test passed wrong answers"; exit 1; \
	else echo "the arithmetic self-test rejects tests/cases/fp32_bad_vectors.txt"; fi

# Vectors: regenerate in place, or regenerate aside and compare with the committed ones
cases:
	$(PYTHON) -m model.gen_cases tests/cases

cases-check:
	@rm -rf $(VERIF_DIR)/cases && mkdir -p $(VERIF_DIR)/cases
	$(PYTHON) -m model.gen_cases $(VERIF_DIR)/cases
	@for test in $(BENCH_TESTS) bad_expectations; do diff -r -q tests/cases/$$test $(VERIF_DIR)/cases/$$test || exit 1; done
	@echo "tests/cases matches the generator"

# Testbench in the two-state simulator, one run per test
BENCH_BUILD = $(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
  -Itb $(BENCH_DEFINES) -o bench $(BENCH_MODELS)

$(VERIF_DIR)/verilator/bench: $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_MODELS)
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
	  $(BENCH_FOUR_STATE) --top $(BENCH_TOP) -Itb $(BENCH_DEFINES) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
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
# Each patch names its runs and the messages that every one of them must print. Every fault has a
# target of its own, so make -j builds several at once.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_faults/*.patch))
FAULT_DIR ?= $(VERIF_DIR)/faults
FAULT_VERDICTS := $(patsubst tests/cases/bench_faults/%.patch,$(FAULT_DIR)/%.verdict,$(BENCH_FAULTS))

$(FAULT_DIR)/%.verdict: tests/cases/bench_faults/%.patch $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_MODELS) FORCE
	@rm -rf $(FAULT_DIR)/$* $@ && mkdir -p $(FAULT_DIR)/$* && cp -r rtl $(FAULT_DIR)/$*/
	@folder=$(FAULT_DIR)/$*; runs=$$(sed -n 's/^run: //p' $<); { \
	  if [ -z "$$runs" ]; then echo "missed $*: the patch names no run"; \
	  elif ! patch -s -d $$folder -p1 < $<; then echo "missed $*: the patch does not apply"; \
	  elif ! $(BENCH_BUILD) --Mdir $$folder/obj $(addprefix $$folder/,$(RTL_FILES)) $(BENCH_FILES) \
	      > $$folder/build.log 2>&1; then echo "missed $*: build failed, see $$folder/build.log"; \
	  else for test in $$runs; do \
	    $$folder/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$folder/$$test.log 2>&1; \
	    missing=$$(sed -n 's/^expect: //p' $< | while read -r pattern; do \
	      grep -q -E -- "$$pattern" $$folder/$$test.log || echo "$$pattern"; done); \
	    if grep -q "^BENCH FAIL" $$folder/$$test.log && [ -z "$$missing" ]; \
	    then echo "caught $* $$test: $$(grep -m1 '^ERROR' $$folder/$$test.log | cut -c1-150)"; \
	    else echo "missed $* $$test: $${missing:-no BENCH FAIL}, see $$folder/$$test.log"; fi; \
	  done; fi; } > $@.new && mv $@.new $@

bench-faults: $(FAULT_VERDICTS)
	@[ -n "$(FAULT_VERDICTS)" ] || { echo "bench-faults: no patch in tests/cases/bench_faults"; exit 1; }
	@cat $(FAULT_VERDICTS)
	@if grep -q -v "^caught" $(FAULT_VERDICTS); then echo "bench-faults: the testbench missed a fault"; exit 1; fi
	@echo "bench-faults: the testbench fails on all $(words $(FAULT_VERDICTS)) known faults"
