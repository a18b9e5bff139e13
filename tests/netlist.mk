# Netlist simulations: scan shift through every chain, and the reset of both domains

NETSIM_DIR := $(BUILD)/netsim
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_CHAINS ?= $(if $(filter $(SCAN_NETLIST),$(RESET_NETLIST)),$(SCAN_CHAINS))
NETSIM_COMMAND = $(NETSIM_FOUR_STATE) +define+DUT_MODULE=$(TOP)

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad netsim-models

# Cell models
# The PDK has Verilog models of its RVT cells only. The netlist mixes RVT, LVT and SLVT, so
# LVT and SLVT copies with the cell names changed are made under build/. The PDK's clock
# gate models serve every ICG size that the layout picks, and hold X in four states.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v)) $(KIT_VERILOG)/empty.v
MACRO_MODELS := sim/models/fakeram_256x64.v
NETSIM_MODELS := $(NETSIM_DIR)/models.f

$(NETSIM_MODELS): $(KIT_MODELS) $(MACRO_MODELS) tests/netlist.mk
	@[ $(words $(KIT_MODELS)) -eq 6 ] || { echo "netsim: expected five cell model files and empty.v in $(KIT_VERILOG)"; exit 1; }
	@rm -rf $(NETSIM_DIR)/models
	@mkdir -p $(NETSIM_DIR)/models
	@for file in $(KIT_MODELS); do \
	  for flavor in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file > $(NETSIM_DIR)/models/$$flavor.$$(basename $$file); \
	  done; \
	done
	@ls -1 $(KIT_MODELS) $(abspath $(MACRO_MODELS)) $(abspath $(NETSIM_DIR))/models/*.v > $@
	@echo "netsim: $$(wc -l < $@) model files listed in $@"

netsim-models: $(NETSIM_MODELS)

define need_simulator
	@[ -n "$(NETSIM_FOUR_STATE)" ] || { echo "NETSIM_FOUR_STATE is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(NETSIM_DIR)
endef

# Scan shift

scan-shift: $(NETSIM_MODELS)
	$(need_simulator)
	@LEVEL=$(TOP) tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) -out $(NETSIM_DIR)/scan_shift \
	  -models $(NETSIM_MODELS) -simulator "$(NETSIM_COMMAND)" 2>&1 | tee $(NETSIM_DIR)/scan_shift.log; \
	  exit $${PIPESTATUS[0]}

# The scan inputs of chains 1 and 2 swapped: the trace and the flush must both fail on those two
# chains alone.
scan-shift-bad: $(NETSIM_MODELS)
	$(need_simulator)
	@mkdir -p $(NETSIM_DIR)/scan_shift_bad
	sed -f tests/cases/scan_shift/swap_scan_inputs.sed $(SCAN_NETLIST) > $(NETSIM_DIR)/scan_shift_bad/netlist.v
	@! cmp -s $(SCAN_NETLIST) $(NETSIM_DIR)/scan_shift_bad/netlist.v || { echo "scan-shift-bad: the edit changed nothing"; exit 1; }
	@log=$(NETSIM_DIR)/scan_shift_bad.log; \
	  LEVEL=$(TOP) tclsh scripts/scan_shift.tcl $(NETSIM_DIR)/scan_shift_bad/netlist.v $(SCAN_CHAINS) -out $(NETSIM_DIR)/scan_shift_bad \
	    -models $(NETSIM_MODELS) -simulator "$(NETSIM_COMMAND)" > $$log 2>&1; status=$$?; \
	  grep -E "^FAIL|: FAIL|^SCAN SHIFT" $$log; \
	  [ $$status -eq 1 ] || { echo "scan-shift-bad: ended with $$status, not 1"; exit 1; }; \
	  [ "$$(grep -E '^chain [0-9]+ length .*: FAIL' $$log | cut -d' ' -f2 | tr '\n' ' ')" = "1 2 " ] || \
	    { echo "scan-shift-bad: the flush did not fail on exactly chains 1 and 2"; exit 1; }; \
	  echo "scan-shift-bad: the netlist with swapped scan inputs fails, as it must"

# Reset

reset-sim: $(NETSIM_MODELS)
	$(need_simulator)
	@tclsh scripts/reset_sim.tcl $(RESET_NETLIST) $(if $(RESET_CHAINS),-chains $(RESET_CHAINS)) \
	  -out $(NETSIM_DIR)/reset_sim -models $(NETSIM_MODELS) -simulator "$(NETSIM_COMMAND)" 2>&1 \
	  | tee $(NETSIM_DIR)/reset_sim.log; exit $${PIPESTATUS[0]}

# The second stage of the core reset synchronizer cut off: west_ready must be reported unknown.
reset-sim-bad: $(NETSIM_MODELS)
	$(need_simulator)
	@mkdir -p $(NETSIM_DIR)/reset_sim_bad
	sed -f tests/cases/reset_sim/cut_core_sync.sed $(RESET_NETLIST) > $(NETSIM_DIR)/reset_sim_bad/netlist.v
	@! cmp -s $(RESET_NETLIST) $(NETSIM_DIR)/reset_sim_bad/netlist.v || { echo "reset-sim-bad: the edit changed nothing"; exit 1; }
	@log=$(NETSIM_DIR)/reset_sim_bad.log; \
	  tclsh scripts/reset_sim.tcl $(NETSIM_DIR)/reset_sim_bad/netlist.v $(if $(RESET_CHAINS),-chains $(RESET_CHAINS)) \
	    -out $(NETSIM_DIR)/reset_sim_bad -models $(NETSIM_MODELS) -simulator "$(NETSIM_COMMAND)" > $$log 2>&1; status=$$?; \
	  grep -E "^output .*FAIL|^RESET SIM" $$log; \
	  [ $$status -eq 1 ] || { echo "reset-sim-bad: ended with $$status, not 1"; exit 1; }; \
	  grep -q "^output west_ready FAIL" $$log || { echo "reset-sim-bad: west_ready was not reported unknown"; exit 1; }; \
	  echo "reset-sim-bad: the netlist with a cut synchronizer fails, as it must"

# Registers after reset (ECO level)
# From an all-X start and both resets, reads of STATUS, ERROR_COUNT and NOT_CONVERGED_COUNT must
# return known zeros with OKAY. The bad case feeds an unknown value into the new counter.
.PHONY: register-reset-sim register-reset-sim-bad
REGISTER_BENCH := tests/netlist/eco1_register_reset_tb.sv

define register_reset_run
$(NETSIM_COMMAND) --top eco1_register_reset_tb -f $(NETSIM_MODELS) $1 $(REGISTER_BENCH) > $2 2>&1; \
  grep -E '^(register|resets)' $2; grep -q '^BENCH PASS' $2
endef

register-reset-sim: $(NETSIM_MODELS)
	$(need_simulator)
	@mkdir -p $(NETSIM_DIR)/register_reset
	@if $(call register_reset_run,$(RESET_NETLIST),$(NETSIM_DIR)/register_reset/simulation.log); then \
	  echo "REGISTER RESET PASS: $(RESET_NETLIST)"; \
	else echo "REGISTER RESET FAIL: see $(NETSIM_DIR)/register_reset/simulation.log"; exit 1; fi

register-reset-sim-bad: $(NETSIM_MODELS)
	$(need_simulator)
	@mkdir -p $(NETSIM_DIR)/register_reset_bad
	sed -f tests/cases/reset_sim/eco1_unreset_count.sed $(RESET_NETLIST) > $(NETSIM_DIR)/register_reset_bad/netlist.v
	@! cmp -s $(RESET_NETLIST) $(NETSIM_DIR)/register_reset_bad/netlist.v || { echo "register-reset-sim-bad: the edit changed nothing"; exit 1; }
	@if $(call register_reset_run,$(NETSIM_DIR)/register_reset_bad/netlist.v,$(NETSIM_DIR)/register_reset_bad/simulation.log); then \
	  echo "register-reset-sim-bad: the unknown counter bit passed"; exit 1; \
	else echo "register-reset-sim-bad: the unknown counter bit fails, as it must"; fi
