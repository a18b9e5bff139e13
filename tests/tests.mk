# Reference model, test vectors and the top-level testbench

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_TOP := dunnock_pwl_tb
BENCH_FILES := tb/dunnock_pwl_tb.sv
BENCH_MODELS := sim/models/fakeram_256x64.v sim/models/ICGx1_ASAP7_75t_R.v
BENCH_TESTS := workload backpressure east_stall overrun_stale segment_limits error_steps start_segments \
  axi_errors core_reset axi_reset
BENCH_PERIOD_NS := 0.869565
VERIF_DIR := build/verif

ifeq ($(RTL_FILES),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

.PHONY: model-test cases cases-check bench bench-four-state bench-bad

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
$(VERIF_DIR)/verilator/bench: $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(VERIF_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  --Mdir $(VERIF_DIR)/verilator -o bench $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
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
	  $(BENCH_FOUR_STATE) --top $(BENCH_TOP) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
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
