include tools/tools.mk

NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := ihp-sg13g2
FLOW_VARIANT := base
KIT_DIR := $(CURDIR)/build/kit
LEVELS := lut_slice olivenite_lut
PNR_STAGES := floorplan place cts route finish

# Speed grades in MHz. The 150 MHz grade has the plain names, and every other grade adds its
# frequency (_160) to the names of its constraints, design files, sign-off configurations, timing
# views and check folders. GRADE selects the grade of a check that depends on the period: empty for
# 150 MHz, _160 for 160 MHz.
GRADES := 150 160
GRADE ?=
grade-suffix = $(if $(filter 150,$(1)),,_$(1))
GRADE_SUFFIXES := $(foreach grade,$(filter-out 150,$(GRADES)),$(call grade-suffix,$(grade)))
# every grade's suffix as a word of the shell, the empty one quoted
GRADE_WORDS := '' $(GRADE_SUFFIXES)

# whether each later grade's timing view of a level equals the 150 MHz one, in grades.txt beside them
# $(1) views folder, $(2) level
compare-grade-views = for suffix in $(GRADE_SUFFIXES); do \
	  for corner in slow typ fast; do \
	    if cmp -s $(1)/$(2)_$$corner.lib $(1)/$(2)$${suffix}_$$corner.lib; then state=equals; else state="differs from"; fi; \
	    echo "$(2)$${suffix}_$$corner.lib $$state $(2)_$$corner.lib"; \
	  done; \
	done > $(1)/grades.txt && cat $(1)/grades.txt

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
	@echo "check-register-watch, check-register-watch-netlist   the top's reset runs with the register port and macro watches bound"
	@echo "timing-groups      every endpoint's worst path by group on the signed-off layouts, an analysis that fails only if it can't run"
	@echo "cell-steps         placed cells and area of both levels by the flow step that put them in"
	@echo "power-groups       sign-off's power by group, slice and block, of the grade's sign-off runs"
	@echo "trace-first-x      first X of each stage in a four-state run of the top's RTL (TRACE_RUN)"
	@echo "handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and grades in build/handoff"
	@echo "ci                 the test command that CI runs"
	@echo "signoff            every level from a clean checkout, the whole sign-off at both grades and the own checks"
	@echo "LEVEL is one of: $(LEVELS)"
	@echo "GRADE=_160 gives the benches, early runs and period-dependent checks the 160 MHz grade (default 150 MHz)"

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
SDC_lut_slice := constraints/lut_slice_160.sdc
SDC_olivenite_lut := constraints/olivenite_lut_160.sdc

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
	@$(call write-stamp,$@,build/$*/synth.v $(SDC_$*) $(call PNR_FILES,$*) $(PNR_ESTIMATES_TCL) $(PNR_NET_LENGTH_TCL) build/kit/source.sha256)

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

# The mutants are drawn from the RTL, which every grade shares, so they run at 150 MHz alone.
BENCH_CHECKS = lock,design,bench$(if $(GRADE),,$(comma)mutants)
$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*$(GRADE).toml --only $(BENCH_CHECKS)

$(addprefix early-,$(LEVELS)): early-%: def-%
	$(SIGNOFF) run signoff/$*$(GRADE).toml --early build/$*/placed.def

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: def-%
	CHECK_LEVEL=$* CHECK_DEF=build/$*/placed.def KIT_DIR=$(KIT_DIR) openroad -exit -no_init scripts/check_floorplan.tcl

$(addprefix flow-check-,$(LEVELS)): flow-check-%:
	PNR_EXE=$(PNR_EXE) KIT_DIR=$(KIT_DIR) scripts/check_flow.sh $* $(GRADE)

$(addprefix coverage-,$(LEVELS)): coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage --out build/signoff/$*.coverage

# Placed cells and standard-cell area of each level by the flow step that put them in, read from
# every stage's database (build/cell_steps.txt)
CELL_STEP_STAGES := 1_synth 2_1_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route 6_final
.PHONY: cell-steps power-groups
cell-steps:
	$(foreach level,$(LEVELS),mkdir -p build/$(level)/cells && \
	  $(foreach stage,$(CELL_STEP_STAGES),DATABASE=$(call STAGE_DB,$(level),$(stage)) OUT=build/$(level)/cells/$(stage).tsv \
	    $(PNR_EXE) -exit -no_init scripts/list_cells.tcl > build/$(level)/cells/$(stage).log 2>&1 && ) true && ) true
	python3 scripts/cell_steps.py $(foreach level,$(LEVELS),build/$(level)/cells) --names $(LEVELS) > build/cell_steps.txt
	cat build/cell_steps.txt

# sign-off's power on the workload by group, for the slice and the block of the grade, with an estimate
# for 1080p60 operation made from the split (build/power_groups.txt)
power-groups:
	python3 scripts/power_groups.py --slice build/signoff/lut_slice$(GRADE)/power/instances.tsv \
	  --top build/signoff/olivenite_lut$(GRADE)/power/instances.tsv --period $(GRADE_PERIOD) > build/power_groups$(GRADE).txt
	cat build/power_groups$(GRADE).txt

# generated test inputs against the model, and the proofs that no grid color reaches two hue conversion bits
.PHONY: check-cases
check-cases:
	python3 model/gen_cases.py --check
	python3 model/gen_slice_tables.py --check
	python3 model/luma_blue_bit.py
	python3 model/hue_divisor_bit.py

# grade of the constraints that the flow closes against, named after the slice's
FLOW_GRADE = $(patsubst lut_slice%.sdc,%,$(notdir $(SDC_lut_slice)))

# The test command of the README, run by CI on a clean clone. The benches and early checks run
# at both grades, and the flow checks judge the grade that the flow closes against.
ci:
	$(MAKE) check-cases
	$(MAKE) kit
	$(MAKE) synth-lut_slice synth-olivenite_lut
	$(MAKE) bench-lut_slice bench-olivenite_lut
	$(MAKE) bench-lut_slice bench-olivenite_lut GRADE=_160
	$(MAKE) coverage-lut_slice coverage-olivenite_lut
	$(MAKE) route-lut_slice
	$(MAKE) early-lut_slice check-floorplan-lut_slice
	$(MAKE) early-lut_slice GRADE=_160
	$(MAKE) final-lut_slice views-lut_slice
	$(MAKE) flow-check-lut_slice GRADE=$(FLOW_GRADE)
	$(MAKE) equiv-lut_slice
	$(MAKE) route-olivenite_lut
	$(MAKE) early-olivenite_lut check-floorplan-olivenite_lut
	$(MAKE) early-olivenite_lut GRADE=_160
	$(MAKE) final-olivenite_lut
	$(MAKE) flow-check-olivenite_lut GRADE=$(FLOW_GRADE)
	$(MAKE) equiv-olivenite_lut
	$(MAKE) check-scan
	$(MAKE) check-four-state-olivenite_lut check-start-state-rtl-olivenite_lut
	$(MAKE) check-start-state-rtl-lut_slice check-clock-gates-rtl
	$(MAKE) check-register-watch check-register-watch-netlist
	$(MAKE) check-1024

# hand-off views of both levels
-include scripts/handoff.mk

# Both levels from a clean checkout, the whole sign-off of each at both grades, its release bars, the
# own checks and the hand-off. A failure does not stop the rest, and the last line says whether all
# passed. Failures are collected in a file, because make -n runs every line that names $(MAKE), and the
# sign-off runs and the own checks must stay off such lines to keep make -n from starting them.
SIGNOFF_RECORD ?= --record
SIGNOFF_JOBS ?= 5
SIGNOFF_NAMES := $(foreach grade,$(GRADES),$(addsuffix $(call grade-suffix,$(grade)),$(LEVELS)))
SIGNOFF_FAILURES := build/signoff.failures
SIGNOFF_CHECKS := equiv-lut_slice equiv-olivenite_lut check-cases check-scan check-reset-x check-power-sources \
	check-spares check-start-state-olivenite_lut check-four-state-olivenite_lut check-start-state-lut_slice \
	check-four-state-lut_slice check-clock-gates-rtl check-clock-gates-netlist check-register-watch \
	check-register-watch-netlist check-1024 cell-steps
# checks that depend on the period, run once for each grade, the last two with sign-off's results
SIGNOFF_GRADE_CHECKS := flow-check-lut_slice flow-check-olivenite_lut check-flat-timing check-capture-timing \
	check-utilization
SIGNOFF_RESULT_CHECKS := check-ir-sum timing-groups power-groups
CHECK_MAKE = $(MAKE) -j 1 NUM_CORES=$(SIGNOFF_JOBS)
signoff-record = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) > build/signoff/$(1).log 2>&1 \
	|| echo "sign-off of $(1)" >> $(SIGNOFF_FAILURES); tail -n 1 build/signoff/$(1).log
signoff-release = $(SIGNOFF) run signoff/$(1).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$(1).release \
	> build/signoff/$(1).release.log 2>&1 || echo "release sign-off of $(1)" >> $(SIGNOFF_FAILURES); \
	tail -n 1 build/signoff/$(1).release.log
# $(1) checks, $(2) grades' suffixes as shell words
signoff-check-loop = for grade in $(2); do \
	  for check in $(1); do \
	    $(CHECK_MAKE) $$check GRADE=$$grade || echo "$$check$${grade:+ GRADE=$$grade}" >> $(SIGNOFF_FAILURES); \
	  done; \
	done

.PHONY: signoff-runs signoff-checks signoff-result-checks $(addprefix signoff-record-,$(SIGNOFF_NAMES)) \
	$(addprefix signoff-release-,$(SIGNOFF_NAMES))

signoff:
	$(MAKE) kit synth-lut_slice synth-olivenite_lut
	$(MAKE) final-lut_slice views-lut_slice
	$(MAKE) final-olivenite_lut views-olivenite_lut
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILURES) && touch $(SIGNOFF_FAILURES)
	$(MAKE) --no-print-directory -k -j 3 signoff-runs || echo "sign-off runs" >> $(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then \
	  echo "make signoff: failed: $$(paste -s -d ',' $(SIGNOFF_FAILURES) | sed 's/,/, /g')"; exit 1; \
	else echo "make signoff: every check passed"; fi

# At most three jobs side by side, each of SIGNOFF_JOBS cores: sign-off runs of many GB each, or the own
# checks. Recorded runs may end together, because sign-off locks runs/signoff.csv while it rewrites it.
# The top of a grade waits for its slice's recorded run, whose report its levels check reads, and a
# release run waits for its recorded run, whose figures its record check compares.
signoff-runs: $(addprefix signoff-record-,$(SIGNOFF_NAMES)) $(addprefix signoff-release-,$(SIGNOFF_NAMES)) \
	signoff-checks signoff-result-checks

$(addprefix signoff-record-,$(SIGNOFF_NAMES)): signoff-record-%:
	$(call signoff-record,$*)

$(addprefix signoff-release-,$(SIGNOFF_NAMES)): signoff-release-%: signoff-record-%
	$(call signoff-release,$*)

signoff-record-olivenite_lut: | signoff-record-lut_slice
signoff-record-olivenite_lut_160: | signoff-record-lut_slice_160

signoff-checks:
	$(call signoff-check-loop,$(SIGNOFF_CHECKS),'')
	$(call signoff-check-loop,$(SIGNOFF_GRADE_CHECKS),$(GRADE_WORDS))

# The hand-off holds both grades, so it follows every recorded run. It also follows the own checks,
# whose scan descriptions it copies.
signoff-result-checks: | signoff-record-olivenite_lut signoff-record-olivenite_lut_160 signoff-checks
	$(call signoff-check-loop,$(SIGNOFF_RESULT_CHECKS),$(GRADE_WORDS))
	$(call signoff-check-loop,handoff,'')
	$(call signoff-check-loop,check-handoff,$(GRADE_WORDS))
