HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check$(GRADE)
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typ fast

# project SDC of a level, mode and grade's suffix: LEVEL.sdc for func, LEVEL.MODE.sdc for every
# other mode, with the suffix after LEVEL
handoff-project-sdc = constraints/$(1)$(3)$(if $(filter func,$(2)),,.$(2)).sdc

# Folder under build/ of the top that is handed off. A release whose top is a change of the routed
# layout in a folder of its own sets it in an include read after this one. Every use is deferred.
HANDOFF_TOP ?= olivenite_lut
handoff-folder = $(if $(filter olivenite_lut,$(1)),$(HANDOFF_TOP),$(1))
handoff-database = $(or $(HANDOFF_DATABASE_$(call handoff-folder,$(1))),$(call PNR_RESULTS,$(call handoff-folder,$(1)))/6_final.odb)

# sign-off's report of a level and grade's suffix, the reports that check-handoff compares for
# GRADE, and the modes and corners that sign-off times
handoff-report = build/signoff/$(call handoff-folder,$(1))$(2)/report.json
handoff-reports = $(foreach grade,$(GRADES),$(call handoff-report,$(1),$(call grade-suffix,$(grade))))
HANDOFF_REPORT_lut_slice ?= $(call handoff-report,lut_slice,$(GRADE))
HANDOFF_REPORT_olivenite_lut ?= $(call handoff-report,olivenite_lut,$(GRADE))
HANDOFF_SIGNOFF_MODES := func shift
HANDOFF_SIGNOFF_CORNERS := slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C

# libraries of a corner
HANDOFF_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C
HANDOFF_CELLS_typ := sg13g2_stdcell_typ_1p20V_25C
HANDOFF_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C
handoff-sram = $(KIT_DIR)/sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_$(HANDOFF_SRAM_$(2)).lib
HANDOFF_KIT_LIBS_lut_slice = $(KIT_DIR)/platform/lib/$(HANDOFF_CELLS_$(1)).lib $(call handoff-sram,256x64,$(1))
HANDOFF_KIT_LIBS_olivenite_lut = $(KIT_DIR)/platform/lib/$(HANDOFF_CELLS_$(1)).lib $(call handoff-sram,64x64,$(1))
# $(1) level, $(2) corner, $(3) grade's suffix
handoff-libs = $(call HANDOFF_KIT_LIBS_$(1),$(2)) $(if $(filter olivenite_lut,$(1)),build/lut_slice/views/lut_slice$(3)_$(2).lib)

handoff_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
handoff_logs = $(HANDOFF_CHECK_DIR)/logs

.PHONY: handoff check-handoff $(addprefix handoff-,$(LEVELS))

# what the hand-off copies, each level's views newer than its final database, and the timing views
# of the other grades, which it copies where they differ from the 150 MHz ones
handoff-views = $(addprefix build/$(call handoff-folder,$(1))/views/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
handoff-grade-views = $(foreach suffix,$(GRADE_SUFFIXES),$(foreach corner,$(HANDOFF_CORNERS),\
	build/$(call handoff-folder,$(1))/views/$(1)$(suffix)_$(corner).lib))
handoff-sources = $(call handoff-database,$(1)) $(addprefix build/$(call handoff-folder,$(1))/final.,def gds v) \
	$(call handoff-views,$(1)) $(call handoff-grade-views,$(1))

# Collects what sign-off judged at every grade and never runs the layout flow, so a missing or stale
# file stops it. The top's views must also be newer than the slice's, which its timing model reads.
handoff:
	@status=0; \
	for file in $(foreach level,$(LEVELS),$(call handoff-sources,$(level)) $(call handoff-reports,$(level))); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; status=1; }; \
	done; \
	$(foreach level,$(LEVELS),$(foreach view,$(call handoff-views,$(level)) $(call handoff-grade-views,$(level)),\
	  [ $(view) -nt $(call handoff-database,$(level)) ] || { echo "handoff: $(view) is older than the final database"; status=1; };)) \
	for view in $(filter %.lib,$(call handoff-views,olivenite_lut) $(call handoff-grade-views,olivenite_lut)); do \
	  for slice in $(filter %.lib,$(call handoff-views,lut_slice) $(call handoff-grade-views,lut_slice)); do \
	    [ $$view -nt $$slice ] || { echo "handoff: $$view is older than $$slice"; status=1; }; \
	  done; \
	done; \
	exit $$status
	rm -rf $(HANDOFF_DIR) $(handoff_logs)
	mkdir -p $(HANDOFF_DIR) $(handoff_logs)
	cp scripts/setup_kit.sh doc/rebank.rst $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory $(addprefix handoff-,$(LEVELS)) \
	  $(foreach level,$(LEVELS),scan-handoff-$(call handoff-folder,$(level)))
	$(handoff-checksums)
	ls -l $(HANDOFF_DIR)/*

# A file's hash as sign-off recorded it among the inputs of a report
# $(1) report, $(2) file
handoff-signed = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' $(1) $(2)

# Each level's GDS as sign-off recorded it in its report of every grade, against the one handed
# off. A report without the GDS fails.
# $(1) level, $(2) grade's suffix
define handoff-gds
signed=$$($(call handoff-signed,$(call handoff-report,$(1),$(2)),build/$(call handoff-folder,$(1))/final.gds) 2>/dev/null) \
  || { echo "handoff: $(call handoff-report,$(1),$(2)) records no GDS, so it is no whole sign-off"; signed=none; status=1; }; \
handed=$$(sha256sum < $(HANDOFF_DIR)/$(1)/$(1).gds | cut -d' ' -f1); \
echo "$(1)$(2) $$signed $$handed" >> $(HANDOFF_DIR)/gds.sha256; \
[ "$$signed" = none ] || [ "$$signed" = "$$handed" ] \
  || { echo "handoff: $(1).gds is not the GDS in $(call handoff-report,$(1),$(2))"; status=1; };
endef

# The slice's views that the top's sign-off read at every grade, against the view handed off for
# each: the grade's own file, or the 150 MHz view where the grade's equals it.
# $(1) grade's suffix, $(2) corner
define handoff-slice-view
view=build/lut_slice/views/lut_slice$(1)_$(2).lib; \
handed=lut_slice/lut_slice$(1)_$(2).lib; \
[ -f $(HANDOFF_DIR)/$$handed ] || handed=lut_slice/lut_slice_$(2).lib; \
signed=$$($(call handoff-signed,$(call handoff-report,olivenite_lut,$(1)),$$view) 2>/dev/null) \
  || { echo "handoff: $(call handoff-report,olivenite_lut,$(1)) records no $$view"; signed=none; status=1; }; \
hash=$$(sha256sum < $(HANDOFF_DIR)/$$handed | cut -d' ' -f1); \
echo "olivenite_lut$(1) $$view $$signed $$handed $$hash" >> $(HANDOFF_DIR)/views.sha256; \
[ "$$signed" = none ] || [ "$$signed" = "$$hash" ] \
  || { echo "handoff: $$handed is not the $$view in $(call handoff-report,olivenite_lut,$(1))"; status=1; };
endef

define handoff-checksums
@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS ! -name '*.sha256' | sort | xargs sha256sum > SHA256SUMS
@echo "# sign-off configuration, GDS read by sign-off, GDS handed off" > $(HANDOFF_DIR)/gds.sha256
@echo "# sign-off configuration, slice view read by sign-off, its hash there, view handed off, its hash" \
  > $(HANDOFF_DIR)/views.sha256
@status=0; \
$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(call handoff-gds,$(level),$(call grade-suffix,$(grade)))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff-slice-view,$(call grade-suffix,$(grade)),$(corner)))) \
cat $(HANDOFF_DIR)/gds.sha256 $(HANDOFF_DIR)/views.sha256; \
exit $$status
endef

# One SDC for each grade, mode and corner, each written in a session with that corner alone. The
# hand-off names them as the project names its constraints, LEVEL_160.func.slow.sdc at 160 MHz.
# A grade's timing views are copied, under their own names, only where they differ from the 150 MHz
# views, and grades.txt names the view that serves each grade and corner.
define handoff-level
handoff-$(1):
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $$(call handoff-database,$(1)) $(HANDOFF_DIR)/$(1)/$(1).odb
	cp build/$$(call handoff-folder,$(1))/final.def $(HANDOFF_DIR)/$(1)/$(1).def
	cp build/$$(call handoff-folder,$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $$(call handoff-views,$(1)) $(HANDOFF_DIR)/$(1)/
	@{ $(foreach corner,$(HANDOFF_CORNERS),echo "$(1) 150 $(corner) $(1)_$(corner).lib";) } > $(HANDOFF_DIR)/$(1)/grades.txt
	@for suffix in $(GRADE_SUFFIXES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=$(1)$$$${suffix}_$$$$corner.lib; \
	    if cmp -s build/$$(call handoff-folder,$(1))/views/$(1)_$$$$corner.lib build/$$(call handoff-folder,$(1))/views/$$$$name; then \
	      echo "$(1) $$$${suffix#_} $$$$corner $(1)_$$$$corner.lib"; \
	    else \
	      cp build/$$(call handoff-folder,$(1))/views/$$$$name $(HANDOFF_DIR)/$(1)/ || exit 1; \
	      echo "$(1) $$$${suffix#_} $$$$corner $$$$name"; \
	    fi; \
	  done; \
	done >> $(HANDOFF_DIR)/$(1)/grades.txt
	cat $(HANDOFF_DIR)/$(1)/grades.txt
	HANDOFF_LIBS="$(call handoff-libs,$(1),slow)" HANDOFF_DB=$$(call handoff-database,$(1)) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  $(handoff_run) scripts/write_handoff_netlist.tcl > $(handoff_logs)/$(1).netlist.log 2>&1 \
	  || { tail -n 20 $(handoff_logs)/$(1).netlist.log; exit 1; }
	tail -n 1 $(handoff_logs)/$(1).netlist.log
	@$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff-sdc,$(1),$(call grade-suffix,$(grade)),$(mode),$(corner)))))
endef

# $(1) level, $(2) grade's suffix, $(3) mode, $(4) corner
define handoff-sdc
SIGNOFF_MODE=$(3) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(4) \
  HANDOFF_SOURCE_SDC=$(call handoff-project-sdc,$(1),$(3),$(2)) HANDOFF_LIBS="$(call handoff-libs,$(1),$(4),$(2))" \
  HANDOFF_SPEF=build/$$(call handoff-folder,$(1))/views/$(1)_$(4).spef HANDOFF_DB=$$(call handoff-database,$(1)) \
  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)$(2).$(3).$(4).sdc \
  $(handoff_run) scripts/write_handoff_sdc.tcl > $(handoff_logs)/$(1)$(2).$(3).$(4).sdc.log 2>&1 \
  || { tail -n 20 $(handoff_logs)/$(1)$(2).$(3).$(4).sdc.log; exit 1; }; \
tail -n 1 $(handoff_logs)/$(1)$(2).$(3).$(4).sdc.log;
endef
$(foreach level,$(LEVELS),$(eval $(call handoff-level,$(level))))

# The hand-off of GRADE read back into a fresh timer, once with the hand-off SDC and once with the
# project's, and compared with that grade's sign-off. The top is timed with the slice's view of the
# grade as handed off.
HANDOFF_TIMER ?= sta
# The sign-off procedures that the project's SDC sources leave macros out of a clock's mean arrival
# only where the masters come from LEF, as in sign-off's own session. The project's SDC is therefore
# read back into openroad over the hand-off DEF and the LEFs, and the hand-off SDC into a plain timer
# over the netlist.
HANDOFF_PROJECT_TIMER ?= openroad
handoff-check-lefs = $(addprefix $(KIT_DIR)/,platform/lef/sg13g2_tech.lef platform/lef/sg13g2_stdcell.lef) \
	$(if $(filter lut_slice,$(1)),$(KIT_DIR)/sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,\
	  $(KIT_DIR)/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(HANDOFF_DIR)/lut_slice/lut_slice.lef)
HANDOFF_TOLERANCE ?= 0.010
HANDOFF_CHECK_TIMEOUT ?= 1800
handoff-check-view = $(firstword $(wildcard $(HANDOFF_DIR)/lut_slice/lut_slice$(GRADE)_$(1).lib) $(HANDOFF_DIR)/lut_slice/lut_slice_$(1).lib)
handoff-check-libs = $(call HANDOFF_KIT_LIBS_$(1),$(2)) $(if $(filter olivenite_lut,$(1)),$(call handoff-check-view,$(2)))
HANDOFF_CHECK_RUNS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(foreach source,handoff project,$(HANDOFF_CHECK_DIR)/runs/$(level).$(mode).$(corner).$(source).result))))

# a run is named LEVEL.MODE.CORNER.SOURCE
run-level = $(word 1,$(subst ., ,$*))
run-mode = $(word 2,$(subst ., ,$*))
run-corner = $(word 3,$(subst ., ,$*))
run-source = $(word 4,$(subst ., ,$*))
run-sdc = $(strip $(if $(filter handoff,$(run-source)),$(HANDOFF_DIR)/$(run-level)/$(run-level)$(GRADE).$(run-mode).$(run-corner).sdc,\
	$(call handoff-project-sdc,$(run-level),$(run-mode),$(GRADE))))

$(HANDOFF_CHECK_DIR)/runs/%.result: FORCE
	@CHECK_LEVEL=$(run-level) CHECK_MODE=$(run-mode) CHECK_CORNER=$(run-corner) CHECK_SOURCE=$(run-source) \
	  CHECK_SDC=$(run-sdc) CHECK_LIBS="$(call handoff-check-libs,$(run-level),$(run-corner))" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(run-level)/$(run-level).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(run-level)/$(run-level)_$(run-corner).spef CHECK_OUT=$(dir $@) \
	  $(if $(filter project,$(run-source)),CHECK_LEFS="$(call handoff-check-lefs,$(run-level))" \
	    CHECK_DEF=$(HANDOFF_DIR)/$(run-level)/$(run-level).def) \
	  timeout $(HANDOFF_CHECK_TIMEOUT) $(if $(filter project,$(run-source)),$(HANDOFF_PROJECT_TIMER),$(HANDOFF_TIMER)) \
	    -no_init -exit scripts/check_handoff.tcl > $(@:.result=.log) 2>&1 \
	  || { echo "$*: failed"; tail -n 3 $(@:.result=.log); exit 1; }

check-handoff:
	@rm -rf $(HANDOFF_CHECK_DIR)/runs && mkdir -p $(HANDOFF_CHECK_DIR)/runs
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(NUM_CORES) $(HANDOFF_CHECK_RUNS) || status=1; \
	HANDOFF_RUNS="$(HANDOFF_CHECK_RUNS)" HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_LEVELS="$(LEVELS)" HANDOFF_SIGNOFF_MODES="$(HANDOFF_SIGNOFF_MODES)" \
	  HANDOFF_SIGNOFF_CORNERS="$(HANDOFF_SIGNOFF_CORNERS)" \
	  $(foreach level,$(LEVELS),HANDOFF_REPORT_$(level)=$(HANDOFF_REPORT_$(level)) \
	    HANDOFF_BUILD_$(level)=build/$(call handoff-folder,$(level))) \
	  tclsh scripts/compare_handoff.tcl > $(HANDOFF_CHECK_DIR)/summary.txt || status=1; \
	cat $(HANDOFF_CHECK_DIR)/summary.txt; \
	exit $$status
