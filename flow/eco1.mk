# Functional ECO 1 of the four-lane derivative: patched sources, the derivative's routed
# database as the start, and the ECO stages

ECO_DIR := eco/$(CONFIG)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE := $(BUILD)/source
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/* model/*.py))
ECO_BASE_PNR := $(ECO_BASE)/pnr

.PHONY: eco-source eco-base

# Patched copies of the RTL, the testbench and the model
$(ECO_SOURCE)/inputs.sha256: $(ECO_PATCHES) FORCE
	$(call update_stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINALS),)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: no patch in $(ECO_DIR)"; exit 1; }
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $@
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb model $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"
	@touch $@

$(filter $(ECO_SOURCE)/%,$(RTL_FILES)): $(ECO_SOURCE)/applied ;

eco-source: $(ECO_SOURCE)/applied

# Start database: the derivative's routed layout, built by its own make so that none of
# this level's settings reach it. The variables of this make's command line (PNR_DIR,
# NETLIST) are cut from MAKEFLAGS, which would carry them to the sub-make.
eco-base:
	@MAKEFLAGS="$${MAKEFLAGS%%-- *}" env -u PNR_DIR -u NETLIST -u LANES -u LEVEL \
	  $(MAKE) --no-print-directory LEVEL=$(ECO_BASE_LEVEL) pnr

$(ECO_BASE_PNR)/1_pdn.odb $(ECO_BASE_PNR)/5_final.odb $(ECO_BASE_PNR)/final.def $(ECO_BASE_PNR)/final.v $(ECO_BASE_PNR)/scan_chains.txt: eco-base ;

# ECO stages
# Each stage starts from the database of the one before. The start is the derivative's
# final database, whose DEF must be release 1.1's.
ECO_BASE_DEF_SHA256 := 381d982ce671abd02269675ce5437ae21c9868d89eb60b09d07dff73df718c2a
ECO_CHANGED := $(ECO_DIR)/changed_registers.txt
ECO_PLANNED := $(ECO_DIR)/new_registers.txt
ECO_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
ECO_SETTINGS := $(FLOW_SETTINGS) flow/eco1_settings.tcl
export ECO_BASE_PNR

.PHONY: eco-frozen check-eco-frozen

# check-floorplan takes the final DEF against the derivative's floorplan.
CHECK_FLOORPLAN_DEF := $(ECO_BASE_PNR)/1_floorplan.def
CHECK_PLACED_DEF := $(PNR_DIR)/final.def
CHECK_PLACED_STAGE := $(PNR_DIR)/final.def

# Netlist patch: cones of the new and changed registers, dead gates removed
$(PNR_DIR)/stamps/eco1_netlist: $(NETLIST) $(ECO_BASE_PNR)/5_final.odb $(ECO_BASE_PNR)/final.v $(ECO_CHANGED) $(ECO_PLANNED) \
  $(CELLS_DIR)/dont_use.txt scripts/eco_cones.py $(ECO_SETTINGS) flow/eco1_netlist.tcl FORCE
	$(stamp)
$(PNR_DIR)/eco1_1_netlist.odb: $(PNR_DIR)/stamps/eco1_netlist
	@echo "$(ECO_BASE_DEF_SHA256)  $(ECO_BASE_PNR)/final.def" | sha256sum --check --status \
	  || { echo "eco: $(ECO_BASE_PNR)/final.def is not release 1.1's ($(ECO_BASE_DEF_SHA256))"; exit 1; }
	@mkdir -p $(PNR_DIR)
	python3 scripts/eco_cones.py $(NETLIST) $(ECO_BASE_PNR)/final.v $(ECO_CHANGED) $(ECO_PLANNED) $(PNR_DIR)/eco1_cones.tcl $(ECO_LEFS)
	$(call run_stage,eco1_netlist)

# Placement of the new cells, scan and clock
$(PNR_DIR)/stamps/eco1_place: $(PNR_DIR)/eco1_1_netlist.odb $(ECO_BASE_PNR)/scan_chains.txt $(CELLS_DIR)/scan_twins.txt \
  $(ECO_SETTINGS) flow/eco1_place.tcl FORCE
	$(stamp)
$(PNR_DIR)/eco1_2_place.odb: $(PNR_DIR)/stamps/eco1_place
	$(call run_stage,eco1_place)
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/eco1_2_place.odb

# Incremental routing of the changed nets
$(PNR_DIR)/stamps/eco1_route: $(PNR_DIR)/eco1_2_place.odb $(FUNC_SDC) $(ECO_SETTINGS) flow/eco1_route.tcl FORCE
	$(stamp)
$(PNR_DIR)/eco1_3_route.odb: $(PNR_DIR)/stamps/eco1_route
	$(call run_stage,eco1_route)

# Repair of the new logic at both corners, on extracted wires
$(PNR_DIR)/stamps/eco1_repair: $(PNR_DIR)/eco1_3_route.odb $(FUNC_SDC) $(ECO_SETTINGS) flow/eco1_repair.tcl FORCE
	$(stamp)
$(PNR_DIR)/eco1_4_repair.odb: $(PNR_DIR)/stamps/eco1_repair
	$(call run_stage,eco1_repair)

# Hold at the fast corner, then fill
$(PNR_DIR)/stamps/eco1_hold: $(PNR_DIR)/eco1_4_repair.odb $(FUNC_SDC) $(ECO_SETTINGS) flow/eco1_hold.tcl FORCE
	$(stamp)
$(PNR_DIR)/eco1_5_hold.odb: $(PNR_DIR)/stamps/eco1_hold
	$(call run_stage,eco1_hold)

# Final database, DEF, netlist and the ECO summary
# The log is finish.log, as at the other levels, for check-route.
$(PNR_DIR)/stamps/eco1_finish: $(PNR_DIR)/eco1_5_hold.odb $(FUNC_SDC) $(ECO_SETTINGS) flow/eco1_finish.tcl FORCE
	$(stamp)
$(PNR_DIR)/5_final.odb: $(PNR_DIR)/stamps/eco1_finish
	@echo "layout: eco1_finish"
	@$(PNR) $(PNR_FLAGS) flow/eco1_finish.tcl > $(PNR_DIR)/finish.log 2>&1 || { tail -30 $(PNR_DIR)/finish.log; exit 1; }
	@grep '^eco summary' $(PNR_DIR)/finish.log
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/eco1_removed_cells.txt $(PNR_DIR)/eco1_clock_cells.txt: $(PNR_DIR)/5_final.odb

# Frozen table of the sign-off, with the removed cells and the new clock cells as exceptions
# The names lose their escapes, as sign-off spells them.
ECO_FROZEN ?= signoff/$(CONFIG).frozen.toml
define frozen_table
{ echo "# Generated by the ECO stage (make eco-frozen): the cells that the netlist patch removed,"; \
  echo "# and the new flops and leaf buffers of the clock tree"; \
  echo "[frozen]"; \
  echo 'start = "$(ECO_BASE_PNR)/final.def"'; \
  echo 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
  echo 'layers = ["M8", "M9"]'; \
  echo "except = ["; \
  cat $(PNR_DIR)/eco1_removed_cells.txt $(PNR_DIR)/eco1_clock_cells.txt | tr -d '\\' | LC_ALL=C sort -u | sed 's/.*/  "&",/'; \
  echo "]"; \
  echo 'reason = "the patch removes the gates that its new cones leave without loads, and its new flops and the leaf buffers that carry them are new members of the clk tree"'; }
endef

eco-frozen: $(PNR_DIR)/eco1_removed_cells.txt $(PNR_DIR)/eco1_clock_cells.txt
	@$(frozen_table) > $(ECO_FROZEN)
	@echo "eco-frozen: $(ECO_FROZEN) lists $$(grep -c '^  "' $(ECO_FROZEN)) exceptions"

check-eco-frozen: $(PNR_DIR)/eco1_removed_cells.txt $(PNR_DIR)/eco1_clock_cells.txt
	@test -f $(ECO_FROZEN) || { echo "check-eco-frozen: $(ECO_FROZEN) is missing; run make eco-frozen"; exit 1; }
	@$(frozen_table) | diff -q - $(ECO_FROZEN) > /dev/null \
	  || { echo "check-eco-frozen: $(ECO_FROZEN) differs from the ECO layout's removed cells and clock cells; run make eco-frozen"; exit 1; }
	@echo "check-eco-frozen: the frozen table matches the ECO layout"

# The power grid and its feed points are the derivative's, so the LEF check of the
# hand-off views reads the derivative's bump list.
$(PNR_DIR)/bumps.toml: $(ECO_BASE_PNR)/bumps.toml
	@mkdir -p $(PNR_DIR)
	cp $< $@
$(ECO_BASE_PNR)/bumps.toml: eco-base ;
