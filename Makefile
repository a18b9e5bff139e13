# Dunnock-PWL build

# Level: the release block (three lanes), its four-lane derivative, the derivative's
# functional ECO, or the ECO's 1.2 GHz speed grade, each in a build folder of its own so
# that they can build side by side. The ECO level and the grade keep the derivative's
# module name and take their function from the ECO's patches (PATCH_LEVEL), applied to
# copies of the sources. The ECO's layout starts from the derivative's routed database
# (ECO_BASE); the grade is laid out anew.
LEVEL ?= dunnock_pwl
# The constraints take the clock periods from SPEED_GRADE, which only the speed grade sets;
# the assignment here keeps a value inherited from another level's make out.
SPEED_GRADE :=
ifeq ($(LEVEL),dunnock_pwl)
LANES := 3
BUILD := build
DESIGN_JSON := design.json
TOP := dunnock_pwl
else ifeq ($(LEVEL),dunnock_pwl4)
LANES := 4
BUILD := build/dunnock_pwl4
DESIGN_JSON := designs/dunnock_pwl4.json
TOP := dunnock_pwl4
else ifeq ($(LEVEL),dunnock_pwl4_eco1)
LANES := 4
BUILD := build/dunnock_pwl4_eco1
DESIGN_JSON := designs/dunnock_pwl4_eco1.json
TOP := dunnock_pwl4
ECO_BASE := build/dunnock_pwl4
ECO_BASE_LEVEL := dunnock_pwl4
PATCH_LEVEL := dunnock_pwl4_eco1
else ifeq ($(LEVEL),dunnock_pwl4_f1200)
# Speed grade: the ECO level's function (its patches applied to copies) laid out anew with
# clk at 1.2 GHz, on the derivative's outline, pins and power grid
LANES := 4
BUILD := build/dunnock_pwl4_f1200
DESIGN_JSON := designs/dunnock_pwl4_f1200.json
TOP := dunnock_pwl4
PATCH_LEVEL := dunnock_pwl4_eco1
SPEED_GRADE := f1200
else
$(error LEVEL is $(LEVEL); it must be dunnock_pwl, dunnock_pwl4, dunnock_pwl4_eco1 or dunnock_pwl4_f1200)
endif
CONFIG := $(LEVEL)
export LEVEL SPEED_GRADE
CELLS_DIR := build/cells
SHELL := /bin/bash

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it must point at the flow scripts that hold platforms/asap7)
endif

# RTL files, from the level's design description
# The ECO level lists the patched copies under its build folder (flow/eco1.mk).
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if not f.startswith("sim/")))')
ifeq ($(RTL_FILES),)
$(error $(DESIGN_JSON) gives no RTL files)
endif
UNLISTED_RTL := $(filter-out $(patsubst $(BUILD)/source/%,%,$(RTL_FILES)) rtl/dunnock_pwl.sv rtl/dunnock_pwl4.sv,$(wildcard rtl/*.sv))
ifneq ($(UNLISTED_RTL),)
$(warning $(DESIGN_JSON) does not list $(UNLISTED_RTL))
endif
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates: its stamp holds
# their hashes and the settings, and is rewritten only when these differ.
# The new stamp is written under a name of this shell's own, because CI runs the two levels'
# makes side by side on the shared cell list.
define update_stamp
@mkdir -p $(dir $1)
@new=$1.new.$$$$; { sha256sum $2 || echo missing; echo "$3"; } > $$new; \
  if cmp -s $$new $1; then rm -f $$new; else mv $$new $1; echo "inputs of $(dir $1) changed"; fi
endef

.DEFAULT_GOAL := all
.PHONY: all derived-top check-derived-top cells synth synth-timing equiv equiv-fault check-cells check-cells-cases signoff-validate signoff-early FORCE
FORCE:

all: synth

# Four-lane top, generated from the release top so that the two keep one body
derived-top:
	tclsh scripts/derive_top.tcl rtl/dunnock_pwl.sv rtl/dunnock_pwl4.sv

check-derived-top:
	@mkdir -p build/derived-top
	tclsh scripts/derive_top.tcl rtl/dunnock_pwl.sv build/derived-top/dunnock_pwl4.sv
	@cmp -s build/derived-top/dunnock_pwl4.sv rtl/dunnock_pwl4.sv \
	  || { echo "check-derived-top: rtl/dunnock_pwl4.sv is out of date; run make derived-top"; exit 1; }
	@echo "check-derived-top: rtl/dunnock_pwl4.sv matches its source"

# Cell list

CELL_LIBS := $(sort $(foreach family,AO OA SIMPLE INVBUF SEQ,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_*_nldm_*.lib*))))
CELL_LISTS := $(addprefix $(CELLS_DIR)/,approved.txt dont_use.txt scan_twins.txt synthesis_dont_use.txt summary.txt)

$(CELLS_DIR)/inputs.sha256: scripts/cell_list.tcl FORCE
	$(call update_stamp,$@,scripts/cell_list.tcl $(CELL_LIBS),)

$(CELL_LISTS) &: $(CELLS_DIR)/inputs.sha256
	tclsh scripts/cell_list.tcl $(CELLS_DIR)

cells: $(CELL_LISTS)

# Synthesis and equivalence
include tools/tools.mk

synth: $(SYNTH_NETLIST)

# Worst paths of the synthesized netlist in OpenSTA, ideal clocks and no wires
synth-timing: $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)/timing
	NETLIST=$(SYNTH_NETLIST) OUT=$(SYNTH_DIR)/timing sta -no_splash -exit scripts/synth_timing.tcl \
	  > $(SYNTH_DIR)/timing/sta.log 2>&1 || { tail -20 $(SYNTH_DIR)/timing/sta.log; exit 1; }
	@tail -1 $(SYNTH_DIR)/timing/sta.log

equiv: $(EQUIV_DIR)/passed

# The equivalence job must find a difference (exit 1, not a crash or no answer) in a
# netlist with one gate flipped
equiv-fault: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/equiv-fault
	sed -f tests/cases/equiv/flip_gate.sed $(SYNTH_NETLIST) > $(BUILD)/equiv-fault/net.v
	@if $(MAKE) --no-print-directory equiv EQUIV_DIR=$(BUILD)/equiv-fault/run EQUIV_NETLIST=$(BUILD)/equiv-fault/net.v; then \
	  echo "equiv-fault: the flipped netlist passed"; exit 1; fi
	@test "$$(cat $(BUILD)/equiv-fault/run/exit_status 2>/dev/null)" = 1 || \
	  { echo "equiv-fault: the check ended without finding the difference"; exit 1; }
	@echo "equiv-fault: the flipped netlist fails, as it must"

# Netlist check, on the synthesized netlist unless NETLIST names another
NETLIST ?= $(SYNTH_NETLIST)
check-cells: $(CELL_LISTS)
	@test -f $(NETLIST) || { echo "check-cells: $(NETLIST) does not exist; run make synth or give NETLIST="; exit 1; }
	tclsh scripts/check_cells.tcl $(NETLIST) -cells $(CELLS_DIR)

# The netlist check passes its good case and fails each bad one
CHECK_CELLS_BAD := bad_removed bad_unlisted bad_slvt
check-cells-cases: $(CELL_LISTS)
	tclsh scripts/check_cells.tcl tests/cases/check_cells/good.v -cells $(CELLS_DIR)
	@for name in $(CHECK_CELLS_BAD); do \
	  tclsh scripts/check_cells.tcl tests/cases/check_cells/$$name.v -cells $(CELLS_DIR); status=$$?; \
	  [ $$status -eq 1 ] || { echo "check-cells-cases: $$name ended with $$status, not 1"; exit 1; }; \
	done; echo "check-cells-cases: every bad case fails"

# Sign-off configuration
signoff-validate:
	signoff validate signoff/$(CONFIG).toml

signoff-early: $(SYNTH_NETLIST)
	@test -f $(DESIGN_JSON) || { echo "signoff-early: $(DESIGN_JSON) is not written yet"; exit 1; }
	signoff run signoff/$(CONFIG).toml -j 4 --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early

# Layout and tests
include flow/flow.mk
include flow/handoff.mk
include flow/paths.mk

include tests/tests.mk
include tests/netlist.mk

# Sign-off feed points, written by the power grid script
# The ECO level keeps the derivative's grid, so it checks the derivative's feed points.
SOURCES := signoff/$(TOP).sources.toml
SOURCES_PNR_DIR := $(if $(ECO_BASE),$(ECO_BASE)/pnr,$(PNR_DIR))
.PHONY: signoff-sources check-sources signoff
signoff-sources: $(SOURCES_PNR_DIR)/1_pdn.odb
	{ echo "# Generated by flow/pdn.tcl (make signoff-sources): M9 feed points under the supply bumps, in um"; \
	  echo "[power]"; grep '^sources\.' $(SOURCES_PNR_DIR)/bumps.toml; } > $(SOURCES)

check-sources: $(SOURCES_PNR_DIR)/1_pdn.odb
	@{ echo "# Generated by flow/pdn.tcl (make signoff-sources): M9 feed points under the supply bumps, in um"; \
	  echo "[power]"; grep '^sources\.' $(SOURCES_PNR_DIR)/bumps.toml; } | diff -q - $(SOURCES) > /dev/null \
	  || { echo "check-sources: $(SOURCES) differs from the power grid's feed points; run make signoff-sources"; exit 1; }
	@echo "check-sources: the sign-off feed points match the power grid"

# Whole sign-off from the sources, then the project's own checks on the final layout
# SIGNOFF_FLAGS takes --record for a run that goes into runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The speed grade's [frozen] start is release 1.2's layout, which also gave its pin table.
signoff: pnr check-sources $(if $(ECO_BASE),check-eco-frozen) $(if $(SPEED_GRADE),check-pin-table)
	signoff run signoff/$(CONFIG).toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(CONFIG)
	$(MAKE) --no-print-directory check-floorplan check-route scan-shift reset-sim clock-report scan-enable-report worst-paths power-corners \
	  $(if $(PATCH_LEVEL),register-reset-sim)
	$(MAKE) --no-print-directory check-cells NETLIST=$(PNR_DIR)/final.v

# Every level, the ECO and the speed grade included, one whole sign-off at a time, since each takes most of the memory
.PHONY: signoff-levels
signoff-levels:
	$(MAKE) --no-print-directory LEVEL=dunnock_pwl signoff
	$(MAKE) --no-print-directory LEVEL=dunnock_pwl4 signoff
	$(MAKE) --no-print-directory LEVEL=dunnock_pwl4_eco1 signoff
	$(MAKE) --no-print-directory LEVEL=dunnock_pwl4_f1200 signoff

# Clock insertion delay and skew of the routed block, at each corner in a session of its own
.PHONY: clock-report clock-report-bad
CLOCK_SPEF := $(HANDOFF_WORK)/routed.spef
clock-report: $(CLOCK_SPEF) $(PNR_DIR)/final.def
	@for corner in SS FF; do \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) $(PNR) -no_splash -threads 4 -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/clock_report_$$corner.log 2>&1; status=$$?; \
	  grep -v '^\[' $(PNR_DIR)/clock_report_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

clock-report-bad: $(CLOCK_SPEF) $(PNR_DIR)/final.def
	@CLOCK_CORNER=SS CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_EXTRA_SDC=tests/cases/clock_report/late_aclk.sdc \
	  $(PNR) -no_splash -threads 4 -exit scripts/clock_report.tcl > $(PNR_DIR)/clock_report_bad.log 2>&1; \
	  status=$$?; [ $$status -eq 1 ] || { echo "clock-report-bad: ended with $$status, not 1"; exit 1; }; \
	  grep '^FAIL' $(PNR_DIR)/clock_report_bad.log; echo "clock-report-bad: the late aclk fails, as it must"

# Scan enable arrival, slew and settle time of the routed block, at each corner
.PHONY: scan-enable-report scan-enable-report-bad
scan-enable-report: $(CLOCK_SPEF) $(PNR_DIR)/final.def
	@for corner in SS FF; do \
	  SCAN_CORNER=$$corner SCAN_SPEF=$(CLOCK_SPEF) $(PNR) -no_splash -threads 4 -exit scripts/scan_enable_report.tcl \
	    > $(PNR_DIR)/scan_enable_$$corner.log 2>&1; status=$$?; \
	  grep -E "^(SS|FF|pass|FAIL|scan_enable)" $(PNR_DIR)/scan_enable_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

scan-enable-report-bad: $(CLOCK_SPEF) $(PNR_DIR)/final.def
	@SCAN_CORNER=SS SCAN_SPEF=$(CLOCK_SPEF) SCAN_EXTRA_SDC=tests/cases/scan_enable/heavy_tree.sdc \
	  $(PNR) -no_splash -threads 4 -exit scripts/scan_enable_report.tcl > $(PNR_DIR)/scan_enable_bad.log 2>&1; \
	  status=$$?; [ $$status -eq 1 ] || { echo "scan-enable-report-bad: ended with $$status, not 1"; exit 1; }; \
	  grep '^FAIL' $(PNR_DIR)/scan_enable_bad.log; echo "scan-enable-report-bad: the loaded tree fails, as it must"

# Workload power of the routed block at TT, SS and FF, from the activity of the last sign-off run
# The timer of the router has no pin activity command, so this runs in OpenROAD.
.PHONY: power-corners
POWER_ACTIVITY ?= build/signoff/$(CONFIG)/activity/activity.tcl
power-corners: $(CLOCK_SPEF) $(PNR_DIR)/final.def
	@test -f $(POWER_ACTIVITY) || { echo "power-corners: $(POWER_ACTIVITY) is missing; run the sign-off first"; exit 1; }
	@for corner in TT SS FF; do \
	  POWER_CORNER=$$corner POWER_SPEF=$(CLOCK_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    $(OPENROAD) -no_splash -threads 4 -exit scripts/power_corners.tcl > $(PNR_DIR)/power_$$corner.log 2>&1 & \
	done; failed=0; for job in 1 2 3; do wait -n || failed=1; done; \
	for corner in TT SS FF; do \
	  awk -v corner=$$corner '/^power .*annotated/ { print } \
	    /^(Sequential|Combinational|Clock|Macro|Total) / { mw[$$1] = $$5 * 1000; leak[$$1] = $$4 * 1000 } \
	    END { if (!("Total" in mw)) exit 1; \
	      printf "power %s: cells %.1f mW (leakage %.2f), macros %.1f mW from their Liberty, total %.1f mW\n", corner, \
	        mw["Sequential"] + mw["Combinational"] + mw["Clock"], \
	        leak["Sequential"] + leak["Combinational"] + leak["Clock"], mw["Macro"], mw["Total"] }' \
	    $(PNR_DIR)/power_$$corner.log || { echo "power-corners: no report at $$corner"; tail -3 $(PNR_DIR)/power_$$corner.log; exit 1; }; \
	done; exit $$failed

# Continuous integration
.PHONY: ci
# The steps choose their level themselves, so none may inherit this make's exports.
ci:
	env -u LEVEL -u PNR_DIR -u NETLIST -u LANES scripts/ci.sh
