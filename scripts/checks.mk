# The timing checks judge the constraints and views of GRADE and write to a folder of their own.
# The extracted parasitics serve every grade.
CHECK_DIR ?= build/checks$(GRADE)
CHECK_PARASITICS_DIR ?= build/checks/parasitics
CHECK_LEVELS := lut_slice olivenite_lut
CHECK_CORNERS := slow fast
CHECK_TIMEOUT ?= 1800
CHECK_RTL ?= rtl
CHECK_KIT = $(if $(KIT_DIR),$(KIT_DIR),$(CURDIR)/build/kit)

# folders with final.v and final.def
LAYOUT_lut_slice ?= build/lut_slice
LAYOUT_olivenite_lut ?= build/olivenite_lut

# extract (from final.def), signoff (from its parasitics folder) or placement (estimates before routing)
PARASITICS ?= extract

# ideal for a layout from before the clock tree
CHECK_CLOCKS ?= propagated

.PHONY: check-scan check-reset-x check-flat-timing check-capture-timing check-utilization

# models, views and libraries
check-sram = $(CHECK_KIT)/sram/$(1)/RM_IHPSG13_1P_$(2)_c2_bm_bist$(3)
CHECK_MODELS = $(CHECK_KIT)/platform/verilog/sg13g2_stdcell.v \
	$(call check-sram,verilog,256x64,.v) $(call check-sram,verilog,64x64,.v) \
	$(CHECK_KIT)/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_LEFS_lut_slice = $(CHECK_KIT)/platform/lef/sg13g2_tech.lef $(CHECK_KIT)/platform/lef/sg13g2_stdcell.lef \
	$(call check-sram,lef,256x64,.lef)
CHECK_LEFS_olivenite_lut = $(CHECK_LEFS_lut_slice) $(call check-sram,lef,64x64,.lef) \
	build/lut_slice/views/lut_slice.lef
# the slice's timing views of the grade, one corner each
CHECK_SLICE_VIEW = $(LAYOUT_lut_slice)/views/lut_slice$(GRADE)_$(1).lib
CHECK_LIBS_slow = $(CHECK_KIT)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(call check-sram,lib,256x64,_slow_1p08V_125C.lib) $(call check-sram,lib,64x64,_slow_1p08V_125C.lib)
CHECK_LIBS_fast = $(CHECK_KIT)/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(call check-sram,lib,256x64,_fast_1p32V_m55C.lib) $(call check-sram,lib,64x64,_fast_1p32V_m55C.lib)
CHECK_SDC_func = constraints/$(1)$(GRADE).sdc
CHECK_SDC_shift = constraints/$(1)$(GRADE).shift.sdc
CHECK_SDC_capture = constraints/$(1)$(GRADE).capture.sdc
CHECK_DESIGN_lut_slice := designs/lut_slice.json
CHECK_DESIGN_olivenite_lut := design.json

# scan description of each level, traced in its routed layout; the top's names the slice's chains
SCAN_DESCRIPTION_lut_slice ?= build/lut_slice/lut_slice.scan
SCAN_DESCRIPTION_olivenite_lut ?= build/olivenite_lut/olivenite_lut.scan
SCAN_VIEWS_olivenite_lut = build/lut_slice/views/lut_slice_slow.lib
SCAN_BLOCKS_olivenite_lut = lut_slice=$(SCAN_DESCRIPTION_lut_slice)

.PHONY: $(addprefix scan-description-,$(CHECK_LEVELS)) $(addprefix scan-handoff-,$(CHECK_LEVELS))

# $(1) top module, $(2) its folder under build/, which holds a layout of another name than the module's
# when a change of the top is laid out beside the release
define scan-description
scan-description-$(2): build/$(2)/$(1).scan

build/$(2)/$(1).scan: $(LAYOUT_$(2))/final.def $(call CHECK_SDC_shift,$(1)) $(call CHECK_SDC_capture,$(1)) \
	  scripts/write_scan_description.tcl $(if $(SCAN_BLOCKS_$(1)),$(SCAN_DESCRIPTION_lut_slice))
	SCAN_LEVEL=$(1) SCAN_DEF=$(LAYOUT_$(2))/final.def SCAN_LEFS="$(CHECK_LEFS_$(1))" \
	  SCAN_LIBS="$(CHECK_LIBS_slow) $(SCAN_VIEWS_$(1))" SCAN_SHIFT_SDC=$(call CHECK_SDC_shift,$(1)) \
	  SCAN_CAPTURE_SDC=$(call CHECK_SDC_capture,$(1)) SCAN_BLOCKS="$(SCAN_BLOCKS_$(1))" SCAN_OUT=$$@ \
	  $(PNR_EXE) -exit scripts/write_scan_description.tcl > build/$(2)/scan_description.log 2>&1 \
	  || { tail -n 5 build/$(2)/scan_description.log; exit 1; }
	tail -n 1 build/$(2)/scan_description.log

# the hand-off takes the very file that check-scan shifts through
scan-handoff-$(2): $(SCAN_DESCRIPTION_$(2))
	mkdir -p $$(HANDOFF_DIR)/$(1)
	cp $(SCAN_DESCRIPTION_$(2)) $$(HANDOFF_DIR)/$(1)/$(1).scan
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan-description,$(level),$(level))))

# shift through every chain of one layout, $(1) top module and $(2) folder as above
SCAN_SHIFT_BLOCKS_olivenite_lut = --block lut_slice=$(LAYOUT_lut_slice)/final.v,$(SCAN_DESCRIPTION_lut_slice)
scan-shift = scripts/check_scan.py --design $(CHECK_DESIGN_$(2)) \
	--netlist $(LAYOUT_$(2))/final.v --description $(SCAN_DESCRIPTION_$(2)) $(SCAN_SHIFT_BLOCKS_$(1)) \
	--models $(CHECK_MODELS) --work $(CHECK_DIR)/scan/$(2) --timeout $(CHECK_TIMEOUT) \
	--simulate '$(call simulate,{files},{top},1)'

# scan shift at both levels as the descriptions give it, with the slices as their netlists at the top
check-scan: $(SCAN_DESCRIPTION_lut_slice) $(SCAN_DESCRIPTION_olivenite_lut)
	$(call scan-shift,lut_slice,lut_slice)
	$(call scan-shift,olivenite_lut,olivenite_lut)

# top RTL from X, with both resets
check-reset-x:
	mkdir -p $(CHECK_DIR)/reset_x
	printf '%s\n' $(CHECK_RTL)/olivenite_pkg.sv $(filter-out %/olivenite_pkg.sv,$(sort $(wildcard $(CHECK_RTL)/*.sv))) \
	  $(CHECK_MODELS) tests/reset_x_tb.sv > $(CHECK_DIR)/reset_x/files.f
	timeout $(CHECK_TIMEOUT) $(call simulate,$(CHECK_DIR)/reset_x/files.f,reset_x_tb,1) \
	  > $(CHECK_DIR)/reset_x/simulation.log 2>&1 \
	  || { grep -v 'timing check' $(CHECK_DIR)/reset_x/simulation.log | tail -n 30; exit 1; }
	grep -x 'RESET X PASS' $(CHECK_DIR)/reset_x/simulation.log \
	  || { echo "reset check: no pass line in $(CHECK_DIR)/reset_x/simulation.log"; exit 1; }

# parasitics of a level, one file for both corners unless sign-off wrote them
CHECK_SIGNOFF_slow := slow_1p08V_125C
CHECK_SIGNOFF_fast := fast_1p32V_m40C
# SIGNOFF_OUT_LEVEL names the sign-off folder of a layout that stands in for the level's own
check-signoff = $(or $(SIGNOFF_OUT_$(1)),build/signoff/$(1)$(GRADE))
ifeq ($(PARASITICS),signoff)
check-spef = $(check-signoff)/parasitics/$(CHECK_SIGNOFF_$(2)).spef
check-netlist = $(check-signoff)/layout/final.v
else
check-spef = $(CHECK_PARASITICS_DIR)/$(PARASITICS)/$(1).spef
check-netlist = $(LAYOUT_$(1))/final.v
endif
check-spefs = $(sort $(foreach corner,$(CHECK_CORNERS),$(call check-spef,$(1),$(corner))))

$(CHECK_PARASITICS_DIR)/$(PARASITICS)/%.inputs: FORCE
	@$(call write-stamp,$@,$(LAYOUT_$*)/final.def $(CHECK_LEFS_$*))

$(CHECK_PARASITICS_DIR)/$(PARASITICS)/%.spef: $(CHECK_PARASITICS_DIR)/$(PARASITICS)/%.inputs
	CHECK_DEF=$(LAYOUT_$*)/final.def CHECK_LEFS="$(CHECK_LEFS_$*)" \
	  CHECK_LIBS="$(CHECK_LIBS_slow) $(if $(filter olivenite_lut,$*),build/lut_slice/views/lut_slice_slow.lib)" \
	  CHECK_SPEF=$@.new CHECK_RC=$(PARASITICS) KIT_DIR=$(CHECK_KIT) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/extract_parasitics.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	mv $@.new $@

# sign-off's parasitics must come from the layout that is checked
check-fresh = $(foreach level,$(CHECK_LEVELS),$(foreach spef,$(call check-spefs,$(level)),\
	[ $(spef) -nt $(LAYOUT_$(level))/final.def ] || { echo "$(spef) is older than the layout"; exit 1; };))

# whole block, each mode and corner in its own session
FLAT_MODES := func shift capture
flat-timing = SIGNOFF_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(call CHECK_SDC_$(1),olivenite_lut) \
	CHECK_LIBS="$(CHECK_LIBS_$(2))" CHECK_TOP=olivenite_lut \
	CHECK_NETLISTS="$(call check-netlist,lut_slice) $(call check-netlist,olivenite_lut)" \
	CHECK_SPEF=$(call check-spef,olivenite_lut,$(2)) CHECK_BLOCK_SPEF=$(call check-spef,lut_slice,$(2)) \
	CHECK_BLOCK_INSTANCES="u_slice0 u_slice1 u_slice2 u_slice3" CHECK_CLOCKS=$(CHECK_CLOCKS) \
	CHECK_OUT=$(CHECK_DIR)/flat_timing NUM_CORES=$(NUM_CORES) \
	timeout $(CHECK_TIMEOUT) $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/check_flat_timing.tcl \
	> $(CHECK_DIR)/flat_timing/$(1).$(2).log 2>&1 || status=1;

check-flat-timing: $(foreach level,$(CHECK_LEVELS),$(call check-spefs,$(level)) $(call check-netlist,$(level)))
	@$(if $(filter signoff,$(PARASITICS)),$(check-fresh))
	@rm -rf $(CHECK_DIR)/flat_timing && mkdir -p $(CHECK_DIR)/flat_timing
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat-timing,$(mode),$(corner)))) \
	echo "parasitics: $(PARASITICS), clocks: $(CHECK_CLOCKS)"; \
	for run in $(foreach mode,$(FLAT_MODES),$(addprefix $(mode).,$(CHECK_CORNERS))); do \
	  cat $(CHECK_DIR)/flat_timing/$$run.result 2>/dev/null \
	    || { echo "$$run: no result"; tail -n 5 $(CHECK_DIR)/flat_timing/$$run.log; status=1; }; \
	done; \
	exit $$status

# capture mode of each level alone, the top with the slices as their views as sign-off times it
CAPTURE_VIEWS_lut_slice =
CAPTURE_VIEWS_olivenite_lut = $(call CHECK_SLICE_VIEW,$(1))
capture-timing = SIGNOFF_MODE=capture CHECK_CORNER=$(2) CHECK_SDC=$(call CHECK_SDC_capture,$(1)) \
	CHECK_LIBS="$(CHECK_LIBS_$(2)) $(call CAPTURE_VIEWS_$(1),$(2))" CHECK_TOP=$(1) \
	CHECK_NETLISTS="$(call check-netlist,$(1))" CHECK_SPEF=$(call check-spef,$(1),$(2)) \
	CHECK_BLOCK_INSTANCES= CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_OUT=$(CHECK_DIR)/capture_timing/$(1) NUM_CORES=$(NUM_CORES) \
	timeout $(CHECK_TIMEOUT) $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/check_flat_timing.tcl \
	> $(CHECK_DIR)/capture_timing/$(1)/capture.$(2).log 2>&1 || status=1;

check-capture-timing: $(foreach level,$(CHECK_LEVELS),$(call check-spefs,$(level)) $(call check-netlist,$(level)))
	@$(if $(filter signoff,$(PARASITICS)),$(check-fresh))
	@rm -rf $(CHECK_DIR)/capture_timing && mkdir -p $(addprefix $(CHECK_DIR)/capture_timing/,$(CHECK_LEVELS))
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(call capture-timing,$(level),$(corner)))) \
	echo "parasitics: $(PARASITICS), clocks: $(CHECK_CLOCKS)"; \
	for run in $(foreach level,$(CHECK_LEVELS),$(addprefix $(level)/capture.,$(CHECK_CORNERS))); do \
	  if [ -f $(CHECK_DIR)/capture_timing/$$run.result ]; then \
	    printf '%-14s ' $${run%%/*}; cat $(CHECK_DIR)/capture_timing/$$run.result; \
	  else echo "$$run: no result"; tail -n 5 $(CHECK_DIR)/capture_timing/$$run.log; status=1; fi; \
	done; \
	exit $$status

# utilization and clocks of each level, the slice first so that the top can count its cells
utilization = CHECK_LEVEL=$(1) CHECK_DEF=$(LAYOUT_$(1))/final.def CHECK_LEFS="$(CHECK_LEFS_$(1))" \
	CHECK_LIBS_slow="$(CHECK_LIBS_slow) $(2)" CHECK_LIBS_fast="$(CHECK_LIBS_fast) $(3)" \
	CHECK_SPEF_slow=$(call check-spef,$(1),slow) CHECK_SPEF_fast=$(call check-spef,$(1),fast) \
	CHECK_SDC=$(call CHECK_SDC_func,$(1)) SIGNOFF_MODE=func CHECK_OUT=$(CHECK_DIR)/utilization $(4) \
	timeout $(CHECK_TIMEOUT) $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/check_utilization.tcl \
	> $(CHECK_DIR)/utilization/$(1).log 2>&1 || { tail -n 5 $(CHECK_DIR)/utilization/$(1).log; exit 1; }

check-utilization: $(foreach level,$(CHECK_LEVELS),$(call check-spefs,$(level)) $(LAYOUT_$(level))/final.def)
	@$(if $(filter signoff,$(PARASITICS)),$(check-fresh))
	@rm -rf $(CHECK_DIR)/utilization && mkdir -p $(CHECK_DIR)/utilization
	@$(call utilization,lut_slice)
	@$(call utilization,olivenite_lut,$(call CHECK_SLICE_VIEW,slow),$(call CHECK_SLICE_VIEW,fast),\
	  CHECK_BLOCK_RESULTS=$(CHECK_DIR)/utilization/lut_slice.result)
	@echo "parasitics: $(PARASITICS)"
	@cat $(CHECK_DIR)/utilization/olivenite_lut.table

# supply feed points of both levels, from the routed layouts
POWER_DIR ?= build/power
power-sources = SOURCES_OUT=$(1) SOURCES_TOP_DEF=$(LAYOUT_olivenite_lut)/final.def \
	SOURCES_SLICE_DEF=$(LAYOUT_lut_slice)/final.def SOURCES_SLICE_LEF=$(LAYOUT_lut_slice)/views/lut_slice.lef \
	KIT_DIR=$(CHECK_KIT) openroad -exit -no_init scripts/power_sources.tcl

.PHONY: power-sources check-power-sources

power-sources:
	$(call power-sources,signoff)

check-power-sources:
	@rm -rf $(POWER_DIR)/sources && mkdir -p $(POWER_DIR)/sources
	@$(call power-sources,$(POWER_DIR)/sources) > $(POWER_DIR)/sources/power_sources.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/sources/power_sources.log; exit 1; }
	@status=0; \
	for level in lut_slice olivenite_lut; do \
	  diff -q signoff/$$level.sources.toml $(POWER_DIR)/sources/$$level.sources.toml \
	    || { diff signoff/$$level.sources.toml $(POWER_DIR)/sources/$$level.sources.toml | head -n 10; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "feed points: both levels match their layouts"; else echo "feed points: run make power-sources"; fi; \
	exit $$status

# static drop of both levels of a grade added per rail, against the 3% of the supply that the rail may lose
IR_SUM_SLICE ?= build/signoff/lut_slice$(GRADE)/report.json
IR_SUM_TOP ?= build/signoff/olivenite_lut$(GRADE)/report.json

.PHONY: check-ir-sum

check-ir-sum:
	scripts/check_ir_sum.py --slice $(IR_SUM_SLICE) --top $(IR_SUM_TOP)

# every run of a top design file from chosen start states, with the kit's models for the macros,
# whose words the bench fills in netlist runs
# $(1) label, $(2) design file, $(3) sources, $(4) start states, $(5) rtl or cells, $(6) further options,
# $(7) module that the RTL runs start
START_STATES ?= random:1 random:2 random:3 ones
START_JOBS ?= 5
start-words = $(if $(filter random:%,$(1)),+start_seed=$(patsubst random:%,%,$(1)) +start_words=random,\
	$(if $(filter x,$(1)),,+start_words=$(1)))
start-state = scripts/check_start_state.py --design $(2) --label $(1) --sources $(3) \
	--models $(CHECK_MODELS) $(if $(filter cells,$(5)),tb/macro_start_state.sv) \
	--work $(CHECK_DIR)/start_state/$(1) --jobs $(START_JOBS) --timeout $(CHECK_TIMEOUT) \
	$(foreach start,$(4),--start '$(start)=$(call simulate-start,{files},{top},$(start),$(7),{plusargs} \
	$(call start-words,$(start)),$(5))') $(6)

# A level from random and all-ones starts of every register, latch and macro word, on the RTL and the
# routed netlists, and from X in four states: every output must stay exact.
# $(1) level, which is also the module that the RTL runs start, $(2) design file, $(3) RTL, $(4) netlists
# START_MISSES_LEVEL lists the runs that are known to fail, as RUN@START
define start-state-checks
.PHONY: check-start-state-$(1) check-start-state-rtl-$(1) check-start-state-netlists-$(1) check-four-state-$(1)
check-start-state-$(1): check-start-state-rtl-$(1) check-start-state-netlists-$(1)

check-start-state-rtl-$(1):
	$$(call start-state,$(1)/rtl,$(2),$(3),$$(START_STATES),rtl,$$(call start-misses,$(1)/rtl),$(1))

check-start-state-netlists-$(1):
	mkdir -p $$(CHECK_DIR)/start_state
	python3 scripts/count_start_state.py --netlist $(4) > $$(CHECK_DIR)/start_state/$(1).count
	cat $$(CHECK_DIR)/start_state/$(1).count
	$$(call start-state,$(1)/netlists,$(2),$(4),$$(START_STATES),cells,$$(call start-misses,$(1)/netlists),$(1))

check-four-state-$(1):
	$$(call start-state,$(1)/netlists_x,$(2),$(4),x,cells,$$(call start-misses,$(1)/netlists_x),$(1))
	$$(call start-state,$(1)/rtl_x,$(2),$(3),x,rtl,$$(call start-misses,$(1)/rtl_x),$(1))
endef

# misses of one part, from START_MISSES_<level> entries written as part:RUN@START
start-misses = $(if $(filter $(1):%,$(START_MISSES_$(firstword $(subst /, ,$(1))))),\
	--expect-fail $(patsubst $(1):%,%,$(filter $(1):%,$(START_MISSES_$(firstword $(subst /, ,$(1)))))))

$(eval $(call start-state-checks,olivenite_lut,$(CHECK_DESIGN_olivenite_lut),$(RTL_olivenite_lut),\
	$(LAYOUT_lut_slice)/final.v $(LAYOUT_olivenite_lut)/final.v))

comma := ,
CLOCK_GATE_RUNS := slice_id=0 slice_id=1 slice_id=2 slice_id=3
# From random seed 3 the RTL starts with the slice's synchronized reset already low and the flops
# behind it holding random values. They have seen no falling edge of that reset, so they keep those
# values until the first clk edge, and the bench finds rb_done and the products set 0.1 ns after the
# power-up assertion of rst_n. No circuit holds that state, and the netlist's cell models clear at once.
START_MISSES_lut_slice := $(foreach run,slice_id=0$(comma)workload slice_id=0 slice_id=1 slice_id=2 slice_id=3,\
	lut_slice/rtl:$(run)@random:3) $(foreach run,$(CLOCK_GATE_RUNS),lut_slice/clock_gates_rtl:$(run)@random:3)
# the slice's own files, as its design file lists them
START_RTL_lut_slice := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
	$(CHECK_DESIGN_lut_slice))
# the bench takes its sizes from the package, which the netlist does not carry
$(eval $(call start-state-checks,lut_slice,$(CHECK_DESIGN_lut_slice),$(START_RTL_lut_slice),\
	rtl/olivenite_pkg.sv $(LAYOUT_lut_slice)/final.v))

# The slice bench's +clock_gates runs, with a probe bound to every clock gate cell. Runs that do not
# count the gates' rises fail, so the probe must bind in the RTL and in the netlist as written.
CLOCK_GATE_STARTS_rtl ?= random:1 random:2 random:3 x
CLOCK_GATE_STARTS_netlist ?= x random:1 random:2 random:3
clock-gates = $(call start-state,lut_slice/clock_gates_$(1),$(CHECK_DESIGN_lut_slice),$(2),\
	$(CLOCK_GATE_STARTS_$(1)),$(3),--runs $(CLOCK_GATE_RUNS) --plusargs +clock_gates \
	--bench-extra tb/clock_gate_probe.sv $(call start-misses,lut_slice/clock_gates_$(1)),lut_slice)

.PHONY: check-clock-gates-rtl check-clock-gates-netlist
check-clock-gates-rtl:
	$(call clock-gates,rtl,$(START_RTL_lut_slice),rtl)

check-clock-gates-netlist:
	$(call clock-gates,netlist,rtl/olivenite_pkg.sv $(LAYOUT_lut_slice)/final.v,cells)

# The top bench's register port and core reset runs with watches bound to the register port, whose
# read_data must hold while an acknowledge crosses to reg_clk, and to the 64x64 table macros, whose
# inputs must change only at rising edges of their clock. Each watch prints a count at the end, and a
# log without it comes from a run in which the watch was not bound. The netlists have no register_port
# module, so they run with the macro watch alone. CHECK_RTL points the RTL runs at another folder.
REGISTER_WATCH_RUNS := test=reg_reset test=core_reset
REGISTER_WATCH_STARTS_rtl ?= random:1 x
REGISTER_WATCH_STARTS_netlist ?= x
REGISTER_WATCH_FILES_rtl := tb/register_read_watch.sv tb/macro_input_watch.sv
REGISTER_WATCH_FILES_netlist := tb/macro_input_watch.sv
REGISTER_WATCH_RTL = $(CHECK_RTL)/olivenite_pkg.sv $(filter-out %/olivenite_pkg.sv,$(sort $(wildcard $(CHECK_RTL)/*.sv)))
register-watch = rm -rf $(CHECK_DIR)/start_state/olivenite_lut/register_watch_$(1) && \
	$(call start-state,olivenite_lut/register_watch_$(1),$(CHECK_DESIGN_olivenite_lut),$(2),\
	$(REGISTER_WATCH_STARTS_$(1)),$(3),--runs $(REGISTER_WATCH_RUNS) --bench-extra $(REGISTER_WATCH_FILES_$(1)),\
	olivenite_lut) && \
	for log in $(CHECK_DIR)/start_state/olivenite_lut/register_watch_$(1)/*.log; do \
	  for watch in $(basename $(notdir $(REGISTER_WATCH_FILES_$(1)))); do \
	    grep -q "^$$watch " $$log || { echo "$$log: no count from $$watch"; exit 1; }; \
	  done; \
	done

.PHONY: check-register-watch check-register-watch-netlist
check-register-watch:
	$(call register-watch,rtl,$(REGISTER_WATCH_RTL),rtl)

check-register-watch-netlist:
	$(call register-watch,netlist,$(LAYOUT_lut_slice)/final.v $(LAYOUT_olivenite_lut)/final.v,cells)

# first unknown value of each stage in a four-state run of the top's RTL (TRACE_RUN)
TRACE_RUN ?= +test=core_reset
.PHONY: trace-first-x
trace-first-x:
	mkdir -p $(CHECK_DIR)/trace
	printf '%s\n' $(RTL_olivenite_lut) $(CHECK_MODELS) tb/olivenite_lut_tb.sv tb/first_x_trace.sv \
	  > $(CHECK_DIR)/trace/files.f
	$(call simulate-start,$(CHECK_DIR)/trace/files.f,olivenite_lut_tb --top first_x_trace,x,olivenite_lut,$(TRACE_RUN),rtl) \
	  > $(CHECK_DIR)/trace/trace.log 2>&1 || true
	grep -E '^(first X|X parameter|ERROR|BENCH)' $(CHECK_DIR)/trace/trace.log | head -n 20

# spare groups of both layouts complete and tied, with the settings of each level's config.mk
.PHONY: check-spares
spare-check = SPARE_DEF=$(LAYOUT_$(1))/final.def SPARE_LEFS="$(CHECK_LEFS_$(1))" \
	$(MAKE) -s --no-print-directory -f flow/$(1)/config.mk \
	--eval 'spares: ; @$(PNR_EXE) -exit -no_init scripts/check_spares.tcl' spares \
	> $(CHECK_DIR)/spares/$(1).log 2>&1 \
	|| { grep '^spare check' $(CHECK_DIR)/spares/$(1).log | head -n 20; \
	grep -q '^spare check' $(CHECK_DIR)/spares/$(1).log || tail -n 5 $(CHECK_DIR)/spares/$(1).log; exit 1; }; \
	tail -n 1 $(CHECK_DIR)/spares/$(1).log

check-spares:
	@mkdir -p $(CHECK_DIR)/spares
	@$(call spare-check,lut_slice)
	@$(call spare-check,olivenite_lut)
