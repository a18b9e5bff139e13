# Patched copies of the RTL, the testbench and the model, for the levels whose function is
# the derivative's with a functional patch (PATCH_LEVEL): the ECO level and its speed grade

ECO_PATCH_DIR := eco/$(PATCH_LEVEL)
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_SOURCE := $(BUILD)/source
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/* model/*.py))

.PHONY: eco-source

$(ECO_SOURCE)/inputs.sha256: $(ECO_PATCHES) FORCE
	$(call update_stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINALS),)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: no patch in $(ECO_PATCH_DIR)"; exit 1; }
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
