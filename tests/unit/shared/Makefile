# Unit test of the input, output, register and AXI units through the top (Verilator)
#   make            run the bench on rtl/
#   make bad        run it on rtl/ with a known fault; it must fail
# A stand-in lane replaces rtl/pwl_lane.sv: make LANE=path/to/pwl_lane.sv DEFINES=+define+STUB_LANE

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/$(notdir $(CURDIR))/unit
LANE      ?=
DEFINES   ?=
THREADS   ?= 4
RTL       := $(if $(LANE),$(filter-out %/pwl_lane.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) $(LANE),$(sort $(wildcard $(ROOT)/rtl/*.sv)))
MODELS    := $(ROOT)/sim/models/fakeram_256x64.v $(ROOT)/sim/models/ICGx1_ASAP7_75t_R.v
BAD_PATCH := $(ROOT)/tests/cases/top_units/late_send.patch

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --output-split-cfuncs 0 -Wno-fatal -Wno-LATCH \
                   --top-module tb_units $(DEFINES)

.PHONY: all run bad clean

all: run

run:
	mkdir -p $(BUILD)/good
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/good $(MODELS) $(RTL) tb_units.sv
	$(BUILD)/good/Vtb_units

bad:
	rm -rf $(BUILD)/bad
	mkdir -p $(BUILD)/bad/rtl
	cp $(ROOT)/rtl/*.sv $(BUILD)/bad/rtl/
	patch -d $(BUILD)/bad -p1 < $(BAD_PATCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/bad/obj $(MODELS) \
	  $(patsubst $(ROOT)/rtl/%,$(BUILD)/bad/rtl/%,$(RTL)) tb_units.sv
	if $(BUILD)/bad/obj/Vtb_units; then echo "bench passed a design with a known fault"; exit 1; \
	else echo "bench failed on the known fault, as it must"; fi

clean:
	rm -rf $(BUILD)
