include tools/tools.mk

NUM_CORES := 8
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
	@echo "final-LEVEL        final.def, final.gds and final.v of a level (views-lut_slice: the slice's views)"
	@echo "equiv-LEVEL        the last netlist of the flow against the RTL"
	@echo "bench-LEVEL        sign-off's lock, design, bench and mutant checks"
	@echo "early-LEVEL        sign-off's early checks on the placed DEF"
	@echo "check-cases, check-scan, check-reset-x, check-flat-timing, check-capture-timing, check-utilization,"
	@echo "  check-floorplan-LEVEL, flow-check-LEVEL, scan-description-LEVEL"
	@echo "power-sources      feed points of the static drop analysis from both layouts (check-power-sources, check-ir-sum)"
	@echo "check-handoff      the hand-off SDC read back into a fresh timer"
	@echo "check-spares       spare groups of both layouts complete and tied"
	@echo "check-start-state-olivenite_lut, check-four-state-olivenite_lut   every run of the top from random,"
	@echo "  all-ones and X starts, RTL and routed netlists (-rtl- or -netlists- for one of them)"
	@echo "check-start-state-lut_slice, check-four-state-lut_slice   the same for the slice testbench and the slice"
	@echo "check-clock-gates-rtl, check-clock-gates-netlist   the slice testbench's +clock_gates runs, RTL or routed netlist"
	@echo "timing-160         the signed-off layouts timed with a 6.25 ns core clock, an analysis that fails only if it can't run"
	@echo "trace-first-x      first X of each stage in a four-state run of the top's RTL (TRACE_RUN)"
	@echo "handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "ci                 the test command that CI runs"
	@echo "signoff            every level from a clean checkout, the whole sign-off and the own checks"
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

# stages, checks and equivalence of the levels
-include flow/lut_slice/stages.mk
-include flow/olivenite_lut/stages.mk
-include scripts/checks.mk
-include scripts/grade.mk
-include tools/equiv.mk

# sign-off
SIGNOFF ?= signoff
STAGE_DB = $(call PNR_RESULTS,$(1))/$(2).odb

.PHONY: $(addprefix def-,$(LEVELS)) $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
	$(addprefix check-floorplan-,$(LEVELS)) $(addprefix flow-check-,$(LEVELS)) \
	$(addprefix coverage-,$(LEVELS)) ci signoff

# placed layout as DEF, which sign-off and openroad read
$(addprefix def-,$(LEVELS)): def-%:
	DATABASE=$(call STAGE_DB,$*,3_place) DEF_OUT=build/$*/placed.def $(PNR_EXE) -exit scripts/write_def.tcl

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants

$(addprefix early-,$(LEVELS)): early-%: def-%
	$(SIGNOFF) run signoff/$*.toml --early build/$*/placed.def

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: def-%
	CHECK_LEVEL=$* CHECK_DEF=build/$*/placed.def KIT_DIR=$(KIT_DIR) openroad -exit -no_init scripts/check_floorplan.tcl

$(addprefix flow-check-,$(LEVELS)): flow-check-%:
	PNR_EXE=$(PNR_EXE) KIT_DIR=$(KIT_DIR) scripts/check_flow.sh $*

$(addprefix coverage-,$(LEVELS)): coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage --out build/signoff/$*.coverage

# generated test inputs against the model, and the proofs that no grid color reaches two hue conversion bits
.PHONY: check-cases
check-cases:
	python3 model/gen_cases.py --check
	python3 model/gen_slice_tables.py --check
	python3 model/luma_blue_bit.py
	python3 model/hue_divisor_bit.py

# the test command of the README, run by CI on a clean clone
ci:
	$(MAKE) check-cases
	$(MAKE) kit
	$(MAKE) synth-lut_slice synth-olivenite_lut
	$(MAKE) bench-lut_slice bench-olivenite_lut
	$(MAKE) coverage-lut_slice coverage-olivenite_lut
	$(MAKE) route-lut_slice
	$(MAKE) early-lut_slice check-floorplan-lut_slice
	$(MAKE) final-lut_slice views-lut_slice
	$(MAKE) flow-check-lut_slice equiv-lut_slice
	$(MAKE) route-olivenite_lut
	$(MAKE) early-olivenite_lut check-floorplan-olivenite_lut
	$(MAKE) final-olivenite_lut
	$(MAKE) flow-check-olivenite_lut equiv-olivenite_lut
	$(MAKE) check-scan
	$(MAKE) check-four-state-olivenite_lut check-start-state-rtl-olivenite_lut
	$(MAKE) check-start-state-rtl-lut_slice check-clock-gates-rtl
	$(MAKE) check-1024

# hand-off views of both levels
-include scripts/handoff.mk

# Both levels from a clean checkout, the whole sign-off of each, its release bars, the own checks and
# the hand-off. A failure does not stop the rest, and the last line says whether all passed. The top's
# sign-off reads the slice's report, so the top waits for the slice, and the slice's release bars run
# beside the recorded run of the top. Failures are collected in a file, because make -n runs every line
# that names $(MAKE), and the sign-off runs must stay on lines of their own to keep make -n from starting
# them. The own checks run beside the top's release run through CHECK_MAKE, for the same reason.
SIGNOFF_RECORD ?= --record
SIGNOFF_NAMES := lut_slice olivenite_lut
SIGNOFF_CHECKS := flow-check-lut_slice flow-check-olivenite_lut equiv-lut_slice equiv-olivenite_lut \
	check-cases check-scan check-reset-x check-flat-timing check-capture-timing check-utilization \
	check-power-sources check-ir-sum check-spares check-start-state-olivenite_lut check-four-state-olivenite_lut \
	check-start-state-lut_slice check-four-state-lut_slice check-clock-gates-rtl check-clock-gates-netlist \
	timing-160 handoff check-handoff check-1024
SIGNOFF_FAILURES := build/signoff.failures
CHECK_MAKE = $(MAKE)
signoff-record = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RECORD) > build/signoff/$(1).log 2>&1 \
	|| echo "sign-off of $(1)" >> $(SIGNOFF_FAILURES); tail -n 1 build/signoff/$(1).log
signoff-release = $(SIGNOFF) run signoff/$(1).toml --release --out build/signoff/$(1).release \
	> build/signoff/$(1).release.log 2>&1 || echo "release sign-off of $(1)" >> $(SIGNOFF_FAILURES); \
	tail -n 1 build/signoff/$(1).release.log

signoff:
	$(MAKE) kit synth-lut_slice synth-olivenite_lut
	$(MAKE) final-lut_slice views-lut_slice
	$(MAKE) final-olivenite_lut views-olivenite_lut
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILURES) && touch $(SIGNOFF_FAILURES)
	$(call signoff-record,lut_slice)
	{ $(call signoff-record,olivenite_lut); } & { $(call signoff-release,lut_slice); } & wait
	{ $(call signoff-release,olivenite_lut); } & \
	{ for check in $(SIGNOFF_CHECKS); do $(CHECK_MAKE) $$check || echo "$$check" >> $(SIGNOFF_FAILURES); done; } & wait
	@if [ -s $(SIGNOFF_FAILURES) ]; then \
	  echo "make signoff: failed: $$(paste -s -d ',' $(SIGNOFF_FAILURES) | sed 's/,/, /g')"; exit 1; \
	else echo "make signoff: every check passed"; fi
