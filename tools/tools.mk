# Tool names, synthesis and equivalence rules

SYNTH := gatesyn
EQUIV := eqcheck
PNR := laypnr
SIM := poppy

# Four-state simulation of the testbench, for the test rules
BENCH_FOUR_STATE := $(SIM) sim --timescale 1ns/1ps --threads 4
NETSIM_FOUR_STATE := $(SIM) sim -nospecify --timescale 1ns/1ps --threads 4

# Clock tree skew bound, the router's own option; the macros' early branch gets the same
CTS_ARGS := -max_skew 20
MACRO_CTS_ARGS := -max_skew 20

# Hold repair of the ECO: only the ends that miss the margin, without the router's padding of
# ends that already meet it, which the fast-corner session could pay for with setup at SS
ECO_HOLD_ARGS := -hold_missed_only

SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SOURCE_DIR := $(BUILD)/synth-source
SYNTH_SOURCES := $(addprefix $(SOURCE_DIR)/,$(RTL_FILES))
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

NLDM_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach family,SIMPLE AO OA,$(NLDM_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_211120.lib.gz) \
  $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(NLDM_DIR)/fakeram_256x64.lib

tool_versions = $(shell $(SYNTH) --version 2>&1 | head -1) $(shell $(EQUIV) --version 2>&1 | head -1)

# Synthesis

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk constraints/func.sdc $(RTL_FILES) \
  $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/synthesis_dont_use.txt

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call update_stamp,$@,$(SYNTH_INPUTS) $(SS_LIBS),TOP=$(TOP) LANES=$(LANES) $(tool_versions))

# The RTL is copied first, so that the equivalence job proves the netlist against the
# very text that synthesis read.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SOURCE_DIR)
	@mkdir -p $(SYNTH_DIR) $(SOURCE_DIR)
	cp --parents $(RTL_FILES) $(SOURCE_DIR)/
	@echo "synthesis of $(TOP), LANES = $(LANES), log in $(SYNTH_DIR)/synth.log"
	$(SYNTH) tools/synth.tcl -top $(TOP) -out $(SYNTH_DIR) -sdc constraints/func.sdc -cells $(CELLS_DIR) \
	  -lanes $(LANES) -threads $(SYNTH_THREADS) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log
	tclsh scripts/unit_counts.tcl $@ > $(SYNTH_DIR)/unit_counts.txt
	@cat $(SYNTH_DIR)/unit_counts.txt

# Equivalence
# Scan outputs are taken off both sides, because the layout rewires them, and scan_en
# is held low. Both resets are held low for 8 cycles at the start, or the search finds
# no relation between the registers. Where the RTL leaves a value open (an x, a read
# past the end of a vector), the reference holds an x that the netlist may fill with any
# value, so the job then takes golden_x as dont_care, and the findings file says where.
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs in in/.

EQUIV_INPUTS := $(EQUIV_NETLIST) $(RTL_FILES) tools/tools.mk

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_INPUTS) FORCE
	$(call update_stamp,$@,$(EQUIV_INPUTS) $(SS_LIBS),LANES=$(LANES) $(tool_versions))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@rm -rf $(EQUIV_DIR)/in $@
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) -G LANES=$(LANES) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh scripts/drop_output.tcl $(EQUIV_NETLIST) $(TOP) scan_out $(EQUIV_DIR)/in/net.v
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -q -E "^(x|undriven|full_case|parallel_case) " $(EQUIV_DIR)/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'aclk']"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0, aresetn: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQUIV_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo $$status > exit_status; grep -h "Verdict" run.log || tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence FAILED (exit $$status), see $(EQUIV_DIR)/run.log"; exit 1; fi
	@touch $@

comma := ,
