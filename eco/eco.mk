# Release 1.2: STATUS bit 6 as a metal-only change of the release 1.1 top on its spare cells

ECO_LEVEL := olivenite_lut_eco
ECO_DIR := build/$(ECO_LEVEL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json designs

.PHONY: eco-source synth-$(ECO_LEVEL)

# patched copy of the sources
eco-source: $(ECO_SRC)/applied

$(ECO_DIR)/source.inputs: FORCE
	@$(call write-stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SRC)/applied: $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

# synthesis of the patched top
RTL_$(ECO_LEVEL) = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_olivenite_lut))

synth-$(ECO_LEVEL): $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: $(ECO_SRC)/applied $(SDC_olivenite_lut) tools/synth.tcl tools/tools.mk build/kit/source.sha256
	$(call synthesize,olivenite_lut,$(RTL_$(ECO_LEVEL)),$(SDC_olivenite_lut),$(BLACKBOXES_olivenite_lut),$(CURDIR)/$(ECO_DIR),$(KIT_DIR))
