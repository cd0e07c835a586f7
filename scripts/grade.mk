GRADE_DIR ?= build/timing_groups$(GRADE)
GRADE_THREADS ?= 4
GRADE_TIMEOUT ?= 900
GRADE_MODES := func capture
GRADE_CORNERS := slow fast
GRADE_LEVELS := lut_slice olivenite_lut flat

.PHONY: timing-groups

# core period of the grade, as its committed constraints of the top give it
GRADE_SDC := $(call CHECK_SDC_func,olivenite_lut)
GRADE_PERIOD := $(shell awk '$$1 == "create_clock" && / -name clk / { for (i = 2; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' \
	$(GRADE_SDC) 2>/dev/null)

# sign-off's netlists and parasitics of each level, and the slice's views for the top alone
grade-netlist = $(call check-signoff,$(1))/layout/final.v
grade-spef = $(call check-signoff,$(1))/parasitics/$(CHECK_SIGNOFF_$(2)).spef
grade-view = $(call CHECK_SLICE_VIEW,$(1))

GRADE_TOP_lut_slice = lut_slice
GRADE_TOP_olivenite_lut = olivenite_lut
GRADE_TOP_flat = olivenite_lut
GRADE_SDC_LEVEL_lut_slice = lut_slice
GRADE_SDC_LEVEL_olivenite_lut = olivenite_lut
GRADE_SDC_LEVEL_flat = olivenite_lut
GRADE_LIBS_lut_slice =
GRADE_LIBS_olivenite_lut = $(call grade-view,$(1))
GRADE_LIBS_flat =
GRADE_NETLISTS_lut_slice = $(call grade-netlist,lut_slice)
GRADE_NETLISTS_olivenite_lut = $(call grade-netlist,olivenite_lut)
GRADE_NETLISTS_flat = $(call grade-netlist,lut_slice) $(call grade-netlist,olivenite_lut)
GRADE_BLOCKS_flat = u_slice0 u_slice1 u_slice2 u_slice3

# one level, mode and corner: the flat check's figures, then the worst path of every endpoint by group
# $(1) level, $(2) mode, $(3) corner
grade-environment = SIGNOFF_MODE=$(2) CHECK_CORNER=$(3) CHECK_TOP=$(GRADE_TOP_$(1)) \
	CHECK_SDC=$(call CHECK_SDC_$(2),$(GRADE_SDC_LEVEL_$(1))) CHECK_LIBS="$(CHECK_LIBS_$(3)) $(call GRADE_LIBS_$(1),$(3))" \
	CHECK_NETLISTS="$(GRADE_NETLISTS_$(1))" CHECK_SPEF=$(call grade-spef,$(GRADE_TOP_$(1)),$(3)) \
	CHECK_BLOCK_SPEF=$(call grade-spef,lut_slice,$(3)) CHECK_BLOCK_INSTANCES="$(GRADE_BLOCKS_$(1))" \
	CHECK_CLOCKS=propagated CHECK_OUT=$(GRADE_DIR)/$(1) NUM_CORES=$(GRADE_THREADS) GRADE_PERIOD=$(GRADE_PERIOD)
grade-run = timeout $(GRADE_TIMEOUT) $(PNR_EXE) -no_init -threads $(GRADE_THREADS) -exit
# The flat check exits 1 after its last line names the slack it missed; any other stop is a fault.
grade-session = session=$(1)/$(2).$(3); echo "$$session"; \
	$(grade-environment) $(grade-run) scripts/check_flat_timing.tcl > $(GRADE_DIR)/$$session.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && ! { [ $$code -eq 1 ] && tail -n 1 $(GRADE_DIR)/$$session.log | grep -q '^timing of .* FAILED in '; }; then \
	  echo "$$session: the timing session stopped with exit code $$code"; tail -n 5 $(GRADE_DIR)/$$session.log; status=1; fi; \
	$(grade-environment) $(grade-run) scripts/grade_groups.tcl > $(GRADE_DIR)/$$session.groups.log 2>&1 \
	  || { echo "$$session: no groups"; tail -n 5 $(GRADE_DIR)/$$session.groups.log; status=1; };

# sign-off's parasitics and the views must be newer than the layouts they stand for
grade-fresh = $(foreach file,$(foreach corner,$(GRADE_CORNERS),$(call grade-spef,lut_slice,$(corner)) $(call grade-view,$(corner))),\
	[ $(file) -nt $(LAYOUT_lut_slice)/final.def ] || { echo "$(file) is not newer than $(LAYOUT_lut_slice)/final.def"; exit 1; };) \
	$(foreach corner,$(GRADE_CORNERS),[ $(call grade-spef,olivenite_lut,$(corner)) -nt $(LAYOUT_olivenite_lut)/final.def ] \
	|| { echo "$(call grade-spef,olivenite_lut,$(corner)) is not newer than $(LAYOUT_olivenite_lut)/final.def"; exit 1; };)

# Every endpoint's worst path by group, on the layouts and sign-off results of the grade and with its
# committed constraints. Slack is reported and never fails the target; a missing input, a session that
# stops, an unconstrained endpoint or an unannotated net does.
timing-groups:
	@[ -n "$(GRADE_PERIOD)" ] || { echo "timing-groups: no period of clk in $(GRADE_SDC)"; exit 1; }
	@$(grade-fresh)
	@rm -rf $(GRADE_DIR) && mkdir -p $(addprefix $(GRADE_DIR)/,$(GRADE_LEVELS))
	@status=0; \
	$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),\
	  $(call grade-session,$(level),$(mode),$(corner))))) \
	python3 scripts/grade_summary.py --dir $(GRADE_DIR) --levels $(GRADE_LEVELS) --modes $(GRADE_MODES) \
	  --corners $(GRADE_CORNERS) --period $(GRADE_PERIOD) > $(GRADE_DIR)/summary.txt || status=1; \
	cat $(GRADE_DIR)/summary.txt; \
	exit $$status
