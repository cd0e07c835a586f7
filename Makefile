include tools/tools.mk

NUM_CORES := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := ihp-sg13g2
FLOW_VARIANT := base
KIT_DIR := $(CURDIR)/build/kit
LEVELS := lut_slice olivenite_lut
PNR_STAGES := floorplan place cts route finish

.DEFAULT_GOAL := help
.PHONY: help kit check-1024 FORCE
.SECONDARY:

help:
	@echo "kit                derived kit in build/kit, without RM_IHPSG13_1P_1024x64"
	@echo "check-1024         self-test of the RM_IHPSG13_1P_1024x64 check, then the check of build/"
	@echo "synth-LEVEL        build/LEVEL/synth.v"
	@echo "STAGE-LEVEL        place and route up to STAGE, one of: $(PNR_STAGES)"
	@echo "LEVEL is one of: $(LEVELS)"

# derived kit
kit: build/kit/source.sha256

build/kit/source.sha256: FORCE
	scripts/setup_kit.sh build/kit

check-1024:
	scripts/check_no_1024x64_selftest.sh build/kit build
	scripts/check_no_1024x64.sh build/kit build

# content stamp, rewritten only when the files differ
# $(1) stamp, $(2) files
write-stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# RTL, package first
RTL_FILES := rtl/olivenite_pkg.sv $(filter-out rtl/olivenite_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_lut_slice := $(filter-out rtl/olivenite_lut.sv,$(RTL_FILES))
RTL_olivenite_lut := $(RTL_FILES)
BLACKBOXES_olivenite_lut := lut_slice
SDC_lut_slice := constraints/lut_slice.sdc
SDC_olivenite_lut := constraints/olivenite_lut.sdc

# synthesis
.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

build/%/synth.inputs: build/kit/source.sha256 FORCE
	@$(call write-stamp,$@,$(RTL_$*) $(SDC_$*) tools/synth.tcl tools/tools.mk build/kit/source.sha256)

build/%/synth.v: build/%/synth.inputs
	$(call synthesize,$*,$(RTL_$*),$(SDC_$*),$(BLACKBOXES_$*),$(CURDIR)/build/$*,$(KIT_DIR))

# place and route
PNR_RESULTS = $(CURDIR)/build/$(1)/orfs/results/$(PLATFORM)/$(1)/$(FLOW_VARIANT)

# settings of a level, with the files of other levels that its config.mk names
PNR_FILES = $(sort $(shell find flow/$(1) -type f) \
	$(wildcard $(shell grep -o 'flow/[A-Za-z0-9_./-]*' flow/$(1)/config.mk)))

build/%/pnr.inputs: build/%/synth.v flow/%/config.mk build/kit/source.sha256 FORCE
	@$(call write-stamp,$@,build/$*/synth.v $(SDC_$*) $(call PNR_FILES,$*) build/kit/source.sha256)

# The -o options of the flow call keep the flow from synthesizing, but they also keep it from redoing 1_synth
# when the netlist changes. Staging therefore removes 1_synth itself.
build/%/pnr.staged: build/%/pnr.inputs FORCE
	@results=$(call PNR_RESULTS,$*); \
	if ! cmp -s $< $@ || [ ! -f $$results/1_2_yosys.v ] || [ ! -f $$results/1_2_yosys.sdc ]; then \
	  echo "staging build/$*/synth.v and $(SDC_$*) in $$results"; \
	  mkdir -p $$results && \
	  rm -f $$results/1_synth.odb $$results/1_synth.sdc && \
	  cp build/$*/synth.v $$results/1_2_yosys.v && \
	  cp $(SDC_$*) $$results/1_2_yosys.sdc && \
	  cp $< $@; \
	fi

run-flow = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs OPENROAD_EXE=$(PNR_EXE) KIT_DIR=$(KIT_DIR) \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth.v NUM_CORES=$(NUM_CORES) \
	-o $(call PNR_RESULTS,$(1))/1_2_yosys.v -o $(call PNR_RESULTS,$(1))/1_2_yosys.sdc $(2)

define pnr-stage
.PHONY: $(addprefix $(1)-,$(LEVELS))
$(addprefix $(1)-,$(LEVELS)): $(1)-%: build/%/pnr.staged
	$$(call run-flow,$$*,$(1))
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr-stage,$(stage))))

FORCE:
