# Hand-off views of dunnock_pwl

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_TOLERANCE_PS ?= 5
VIEW_SDC := $(HANDOFF_WORK)/view.sdc

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds func.sdc shift.sdc cell_list.tcl approved.txt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(foreach corner,slow fast,$(HANDOFF_DIR)/$(TOP)_$(corner).lib \
  $(HANDOFF_DIR)/$(TOP)_$(corner).spef) $(HANDOFF_COPIES)

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README handoff-check

# Constraints for the models
# Every set_driving_cell line is left out, because the model would count the driver's
# delay into each arc and the top adds its own drivers.
$(VIEW_SDC): $(FUNC_SDC) flow/handoff.mk
	@mkdir -p $(dir $@)
	{ echo "# $(FUNC_SDC) without its driving cells, for the timing models"; \
	  grep -v '^[[:space:]]*set_driving_cell' $<; } > $@

# Parasitics
# The router's own extractor gave about 9% more capacitance than the open one that
# sign-off runs, so the SPEF is extracted by OpenROAD from the final DEF.
$(HANDOFF_WORK)/routed.spef: $(PNR_DIR)/final.def flow/handoff_spef.tcl $(FLOW_SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	@echo "hand-off views: parasitics"
	@HANDOFF_DIR=$(HANDOFF_DIR) PNR_THREADS=$(HANDOFF_THREADS) $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) \
	  -exit flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -30 $(HANDOFF_WORK)/spef.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/routed.spef
	cp $< $@

# Models, abstract and netlist, one session a corner
# Each corner needs its own session. The fast one waits for the slow one, so that the two
# never share the memory, also under make -j.
handoff_session = @mkdir -p $(HANDOFF_WORK); echo "hand-off views: $(1) corner"; \
  VIEW_CORNER=$(1) VIEW_SDC=$(VIEW_SDC) HANDOFF_DIR=$(HANDOFF_DIR) PNR_THREADS=$(HANDOFF_THREADS) \
  $(PNR) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -30 $(HANDOFF_WORK)/$(1).log; exit 1; }; grep '^handoff ' $(HANDOFF_WORK)/$(1).log

HANDOFF_SESSION_INPUTS := $(PNR_DIR)/5_final.odb $(HANDOFF_WORK)/routed.spef $(VIEW_SDC) flow/handoff.tcl $(FLOW_SETTINGS)

$(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_WORK)/flat_slow.txt &: $(HANDOFF_SESSION_INPUTS)
	$(call handoff_session,slow)

$(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_WORK)/flat_fast.txt &: $(HANDOFF_SESSION_INPUTS) | $(HANDOFF_DIR)/$(TOP)_slow.lib
	$(call handoff_session,fast)

# Copies
$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/cell_list.tcl: scripts/cell_list.tcl
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/approved.txt: $(CELLS_DIR)/approved.txt
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/README: $(HANDOFF_VIEWS) flow/handoff.mk
	{ echo "Hand-off views of $(TOP), from the routed database $(PNR_DIR)/5_final.odb"; echo; \
	  printf '%-22s %s\n' \
	  $(TOP).gds "layout with the kit's cell layouts merged in (fakeram_256x64 has none)" \
	  $(TOP).lef "abstract with the outline, signal pins, M9 supply pins and obstructions on M1 to M9" \
	  $(TOP)_slow.lib "timing model of the func mode at SS, 0.63 V, 100 C" \
	  $(TOP)_fast.lib "timing model of the func mode at FF, 0.77 V, 0 C" \
	  $(TOP)_slow.spef "parasitics of the routed layout for the slow corner" \
	  $(TOP)_fast.spef "the same parasitics for the fast corner, since the kit has one set of extraction rules" \
	  $(TOP).v "final netlist with the scan chains stitched, without fillers, decaps and taps" \
	  func.sdc "functional mode constraints, which source the sign-off helper /opt/signoff/sdc.tcl" \
	  shift.sdc "scan shift mode constraints at 100 MHz" \
	  cell_list.tcl "builds the approved cell list from the installed Liberty files (tclsh cell_list.tcl DIR)" \
	  approved.txt "the approved cell list that cell_list.tcl wrote for this build" \
	  work/ "view SDC, flat timing and model check records"; \
	} > $@

# Model check
# The LEF and each model are read into a fresh session as a black box in a small wrapper,
# and the worst west input and east output are timed through the model. Both must agree
# with the flat timing of the routed block at that corner within HANDOFF_TOLERANCE_PS.
handoff_check = VIEW_CORNER=$(1) MODEL_LIB=$(2) FLAT_FIGURES=$(3) HANDOFF_DIR=$(HANDOFF_DIR) VIEW_SDC=$(VIEW_SDC) \
  TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) PNR_THREADS=$(HANDOFF_THREADS) \
  $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl

$(HANDOFF_WORK)/check_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_WORK)/flat_%.txt \
  flow/handoff_check.tcl
	@$(call handoff_check,$*,$(HANDOFF_DIR)/$(TOP)_$*.lib,$(HANDOFF_WORK)/flat_$*.txt) \
	  > $(HANDOFF_WORK)/check_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/check_$*.log; exit 1; }
	@grep -E '^(outline|pins|check)[ :]' $(HANDOFF_WORK)/check_$*.log | tee $@

handoff-check: $(HANDOFF_WORK)/check_slow.txt $(HANDOFF_WORK)/check_fast.txt

# The slow model checked against the fast corner's flat figures must fail
handoff-check-bad: $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_WORK)/flat_fast.txt
	@if $(call handoff_check,fast,$(HANDOFF_DIR)/$(TOP)_slow.lib,$(HANDOFF_WORK)/flat_fast.txt) \
	  > $(HANDOFF_WORK)/check_bad.log 2>&1; then \
	  echo "handoff-check-bad: the slow model passed as the fast one"; exit 1; fi
	@grep '^check ' $(HANDOFF_WORK)/check_bad.log
	@grep -q 'differ from the flat timing' $(HANDOFF_WORK)/check_bad.log || \
	  { echo "handoff-check-bad: the check ended without comparing, see $(HANDOFF_WORK)/check_bad.log"; exit 1; }
	@echo "handoff-check-bad: the slow model fails as the fast one"
