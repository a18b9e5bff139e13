# dunnock_pwl build

TOP := dunnock_pwl
LANES ?= 3
CELLS_DIR := build/cells
SHELL := /bin/bash

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it must point at the flow scripts that hold platforms/asap7)
endif

# RTL files, from design.json once it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("sim/")))')
ifeq ($(RTL_FILES),)
$(error design.json gives no RTL files)
endif
UNLISTED_RTL := $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv))
ifneq ($(UNLISTED_RTL),)
$(warning design.json does not list $(UNLISTED_RTL))
endif
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates: its stamp holds
# their hashes and the settings, and is rewritten only when these differ.
define update_stamp
@mkdir -p $(dir $1)
@{ sha256sum $2 || echo missing; echo "$3"; } > $1.new
@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "inputs of $(dir $1) changed"; fi
endef

.DEFAULT_GOAL := all
.PHONY: all cells synth synth-timing equiv equiv-fault check-cells check-cells-cases signoff-validate signoff-early FORCE
FORCE:

all: synth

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
	@mkdir -p build/equiv-fault
	sed -f tests/cases/equiv/flip_gate.sed $(SYNTH_NETLIST) > build/equiv-fault/net.v
	@if $(MAKE) --no-print-directory equiv EQUIV_DIR=build/equiv-fault/run EQUIV_NETLIST=build/equiv-fault/net.v; then \
	  echo "equiv-fault: the flipped netlist passed"; exit 1; fi
	@test "$$(cat build/equiv-fault/run/exit_status 2>/dev/null)" = 1 || \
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
	signoff validate signoff/$(TOP).toml

signoff-early: $(SYNTH_NETLIST)
	@test -f design.json || { echo "signoff-early: design.json is not written yet"; exit 1; }
	signoff run signoff/$(TOP).toml -j 4 --early $(SYNTH_NETLIST) --out build/signoff-early

# Layout and tests
include flow/flow.mk

include tests/tests.mk
include tests/netlist.mk
