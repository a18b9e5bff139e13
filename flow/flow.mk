# Layout stages of dunnock_pwl and dunnock_pwl4

PNR ?= openroad
PNR_FLAGS ?= -no_splash -threads 8 -exit
OPENROAD ?= openroad
OPENROAD_FLAGS ?= -no_splash -exit
PYTHON_EXE ?= python3

PNR_DIR ?= $(BUILD)/pnr
NETLIST ?= $(SYNTH_NETLIST)
FUNC_SDC ?= constraints/func.sdc
CELLS_DIR ?= build/cells
LANES ?= 3
export PNR_DIR NETLIST FUNC_SDC CELLS_DIR LANES CTS_ARGS MACRO_CTS_ARGS ECO_HOLD_ARGS

FLOW_SETTINGS := flow/settings.tcl
# A speed grade's own settings (sourced by flow/settings.tcl) are an input of every stage.
STAGE_SETTINGS := $(FLOW_SETTINGS) $(if $(SPEED_GRADE),flow/grade_$(SPEED_GRADE).tcl $(PIN_TABLE))

# Content stamps
# Each stage reads the database of the one before. Its stamp holds the checksums of its
# inputs and LANES, and is rewritten only when these differ, so a stage runs again when
# an input's content changes, not when a file is only touched.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo "LANES=$(LANES)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Stage run: the log stays in PNR_DIR, and its tail is shown on failure.
# The stages take the module name from LEVEL; the speed grade passes its module's.
STAGE_LEVEL := $(if $(SPEED_GRADE),$(TOP),$(LEVEL))
define run_stage
	@mkdir -p $(PNR_DIR)
	@echo "layout: $(1)"
	@LEVEL=$(STAGE_LEVEL) $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
endef

.PHONY: pnr pnr-floorplan pnr-pdn pnr-place pnr-cts pnr-route pnr-eco pnr-final pnr-gds pnr-pictures \
  check-floorplan check-floorplan-bad check-route check-route-bad pnr-early FORCE
FORCE:

pnr: pnr-final pnr-gds pnr-pictures
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-pdn: $(PNR_DIR)/1_pdn.odb
pnr-place: $(PNR_DIR)/2_place.odb
pnr-cts: $(PNR_DIR)/3_cts.odb
pnr-route: $(PNR_DIR)/4_route.odb
pnr-eco: $(PNR_DIR)/4_eco.odb
pnr-final: $(PNR_DIR)/5_final.odb
pnr-gds: $(PNR_DIR)/final.gds
pnr-pictures: $(PNR_DIR)/layout.png $(if $(ECO_BASE),,$(PNR_DIR)/congestion.png)

# Patched sources of the ECO level and the speed grade
ifneq ($(PATCH_LEVEL),)
include flow/source.mk
endif

# Stages of a level built from its netlist. The ECO level takes its database from the
# derivative's and has stages of its own (flow/eco1.mk).
ifeq ($(ECO_BASE),)
# Floorplan
$(PNR_DIR)/stamps/floorplan: $(NETLIST) $(FUNC_SDC) $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/scan_twins.txt $(STAGE_SETTINGS) flow/floorplan.tcl FORCE
	$(stamp)
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/stamps/floorplan
	$(call run_stage,floorplan)

# Power grid and bump feed points
$(PNR_DIR)/stamps/pdn: $(PNR_DIR)/1_floorplan.odb $(STAGE_SETTINGS) flow/pdn.tcl FORCE
	$(stamp)
$(PNR_DIR)/1_pdn.odb: $(PNR_DIR)/stamps/pdn
	$(call run_stage,pdn)

# Placement and scan
$(PNR_DIR)/stamps/place: $(PNR_DIR)/1_pdn.odb $(FUNC_SDC) $(STAGE_SETTINGS) flow/place.tcl FORCE
	$(stamp)
$(PNR_DIR)/2_place.odb: $(PNR_DIR)/stamps/place
	$(call run_stage,place)
$(PNR_DIR)/2_place.def: $(PNR_DIR)/2_place.odb

# Clock trees and repair
$(PNR_DIR)/stamps/cts: $(PNR_DIR)/2_place.odb $(FUNC_SDC) $(STAGE_SETTINGS) flow/cts.tcl FORCE
	$(stamp)
$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/stamps/cts
	$(call run_stage,cts)

# Routing and fill
$(PNR_DIR)/stamps/route: $(PNR_DIR)/3_cts.odb $(FUNC_SDC) $(STAGE_SETTINGS) flow/route.tcl FORCE
	$(stamp)
$(PNR_DIR)/4_route.odb: $(PNR_DIR)/stamps/route
	$(call run_stage,route)

# Hold ECO at the fast corner alone, on the routed database
$(PNR_DIR)/stamps/eco: $(PNR_DIR)/4_route.odb $(FUNC_SDC) $(STAGE_SETTINGS) flow/eco.tcl FORCE
	$(stamp)
$(PNR_DIR)/4_eco.odb: $(PNR_DIR)/stamps/eco
	$(call run_stage,eco)

# Final database, DEF and netlist
$(PNR_DIR)/stamps/finish: $(PNR_DIR)/4_eco.odb $(FUNC_SDC) $(STAGE_SETTINGS) flow/finish.tcl FORCE
	$(stamp)
$(PNR_DIR)/5_final.odb: $(PNR_DIR)/stamps/finish
	$(call run_stage,finish)
$(PNR_DIR)/final.def: $(PNR_DIR)/5_final.odb

else
include flow/eco1.mk
endif

# Pin table of the speed grade
# The grade's pins are those of release 1.2's layout (the ECO level's final DEF), written
# once as place_pin commands, so that the grade builds without the released levels.
PIN_TABLE := flow/pins_dunnock_pwl4.tcl
PIN_TABLE_SOURCE := build/dunnock_pwl4_eco1/pnr/final.def
.PHONY: pin-table check-pin-table check-pin-table-bad
$(PIN_TABLE_SOURCE):
	@MAKEFLAGS="$${MAKEFLAGS%%-- *}" env -u PNR_DIR -u NETLIST -u LANES -u LEVEL -u SPEED_GRADE \
	  $(MAKE) --no-print-directory LEVEL=dunnock_pwl4_eco1 pnr-final

pin-table: $(PIN_TABLE_SOURCE)
	python3 scripts/pin_table.py $< $(PIN_TABLE)

check-pin-table: $(PIN_TABLE_SOURCE)
	@mkdir -p build/pin-table
	@python3 scripts/pin_table.py $< build/pin-table/pins.tcl
	@diff -q build/pin-table/pins.tcl $(PIN_TABLE) > /dev/null \
	  || { echo "check-pin-table: $(PIN_TABLE) differs from the pins of $<; run make pin-table"; exit 1; }
	@echo "check-pin-table: $(PIN_TABLE) holds the pins of $<"

check-pin-table-bad: $(PIN_TABLE_SOURCE)
	@mkdir -p build/pin-table
	@sed -f tests/cases/pin_table/moved_pin.sed $< > build/pin-table/moved_pin.def
	@python3 scripts/pin_table.py build/pin-table/moved_pin.def build/pin-table/moved_pin.tcl
	@sed -i '1s|build/pin-table/moved_pin.def|$<|' build/pin-table/moved_pin.tcl
	@if diff -q build/pin-table/moved_pin.tcl $(PIN_TABLE) > /dev/null; then \
	  echo "check-pin-table-bad: a moved pin left the table unchanged"; exit 1; fi
	@echo "check-pin-table-bad: tests/cases/pin_table/moved_pin.sed changes the table, as it must"

# Merged GDS, with the kit's cell layouts
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ > $(PNR_DIR)/gds.log 2>&1 || { cat $(PNR_DIR)/gds.log; exit 1; }

# Pictures
$(PNR_DIR)/layout.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 $(OPENROAD) $(OPENROAD_FLAGS) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
$(PNR_DIR)/congestion.png: $(PNR_DIR)/4_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(PNR_DIR)/4_route.guide $(PNR_DIR)/2_place.def $@

# Floorplan and scan targets of the placed design
# The ECO level checks its final DEF against the derivative's floorplan (flow/eco1.mk).
CHECK_FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
CHECK_PLACED_DEF ?= $(PNR_DIR)/2_place.def
CHECK_PLACED_STAGE ?= $(PNR_DIR)/2_place.odb
check-floorplan: $(CHECK_PLACED_STAGE)
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) LAYOUT_SETTINGS=$(FLOW_SETTINGS) \
	  $(OPENROAD) $(OPENROAD_FLAGS) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 || { grep -v '^\[' $(PNR_DIR)/check_floorplan.log; exit 1; }
	@grep -v '^\[' $(PNR_DIR)/check_floorplan.log | grep -v '^chain'

# The same check must refuse settings that let signals onto M8 and M9, and a die that
# differs from the frozen outline; the floorplan stage must refuse a netlist outside its
# utilization band
WIDER_DIE := tests/cases/check_floorplan/$(if $(filter dunnock_pwl4,$(TOP)),wider_die_dunnock_pwl4.sed,wider_die.sed)
check-floorplan-bad: $(PNR_DIR)/2_place.odb $(NETLIST)
	@if FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def PLACED_DEF=$(PNR_DIR)/2_place.def \
	  LAYOUT_SETTINGS=tests/cases/check_floorplan/signals_on_supply_layers.tcl \
	  $(OPENROAD) $(OPENROAD_FLAGS) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed bad settings"; exit 1; \
	else grep '^FAIL' $(PNR_DIR)/check_floorplan_bad.log; echo "check-floorplan refuses tests/cases/check_floorplan/signals_on_supply_layers.tcl"; fi
	@sed -f $(WIDER_DIE) $(PNR_DIR)/2_place.def > $(PNR_DIR)/wider_die.def
	@! cmp -s $(PNR_DIR)/2_place.def $(PNR_DIR)/wider_die.def || { echo "$(WIDER_DIE) changed nothing"; exit 1; }
	@if FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def PLACED_DEF=$(PNR_DIR)/wider_die.def LAYOUT_SETTINGS=$(FLOW_SETTINGS) \
	  $(OPENROAD) $(OPENROAD_FLAGS) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_outline_bad.log 2>&1; then \
	  echo "check-floorplan passed a die one site wider"; exit 1; \
	elif ! grep -q '^FAIL: die box' $(PNR_DIR)/check_floorplan_outline_bad.log; then \
	  echo "check-floorplan failed the wider die for another reason"; cat $(PNR_DIR)/check_floorplan_outline_bad.log; exit 1; \
	else grep '^FAIL' $(PNR_DIR)/check_floorplan_outline_bad.log; echo "check-floorplan refuses $(WIDER_DIE)"; fi
	@rm -f $(PNR_DIR)/wider_die.def
	@mkdir -p $(PNR_DIR)/larger_flops
	@sed -f tests/cases/check_floorplan/larger_flops.sed $(NETLIST) > $(PNR_DIR)/larger_flops/netlist.v
	@if PNR_DIR=$(PNR_DIR)/larger_flops NETLIST=$(PNR_DIR)/larger_flops/netlist.v \
	  $(PNR) $(PNR_FLAGS) flow/floorplan.tcl > $(PNR_DIR)/larger_flops/floorplan.log 2>&1; then \
	  echo "the floorplan stage took a netlist outside its utilization band"; exit 1; \
	elif ! grep -q 'is outside 60% to 64%' $(PNR_DIR)/larger_flops/floorplan.log; then \
	  echo "the floorplan stage failed the larger netlist for another reason"; tail $(PNR_DIR)/larger_flops/floorplan.log; exit 1; \
	else grep -E '^floorplan: (cells|utilization)' $(PNR_DIR)/larger_flops/floorplan.log; \
	  echo "the floorplan stage refuses tests/cases/check_floorplan/larger_flops.sed"; fi
	@rm -rf $(PNR_DIR)/larger_flops

# Router DRC, open nets and final slack, against the pending list
check-route: $(PNR_DIR)/5_final.odb
	tclsh scripts/check_route.tcl $(PNR_DIR) signoff/pending

check-route-bad:
	@if tclsh scripts/check_route.tcl tests/cases/check_route /dev/null > $(PNR_DIR)/check_route_bad.log 2>&1; then \
	  echo "check-route passed a bad layout record"; exit 1; \
	else echo "check-route refuses tests/cases/check_route"; fi

# Constraints and taps on the placed design, before routing
pnr-early: $(PNR_DIR)/2_place.odb
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/2_place.def --out $(BUILD)/signoff-early-placed
