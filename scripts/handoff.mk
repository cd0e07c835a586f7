HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typ fast

# project SDC of a mode: LEVEL.sdc for func, LEVEL.MODE.sdc for every other mode
handoff-project-sdc = constraints/$(1)$(if $(filter func,$(2)),,.$(2)).sdc

# Folder under build/ of the top that is handed off. A release whose top is a change of the routed
# layout in a folder of its own sets it in an include read after this one. Every use is deferred.
HANDOFF_TOP ?= olivenite_lut
handoff-folder = $(if $(filter olivenite_lut,$(1)),$(HANDOFF_TOP),$(1))
handoff-database = $(or $(HANDOFF_DATABASE_$(call handoff-folder,$(1))),$(call PNR_RESULTS,$(call handoff-folder,$(1)))/6_final.odb)

# sign-off's report of each level, and the modes and corners that it times
HANDOFF_REPORT_lut_slice ?= build/signoff/lut_slice/report.json
HANDOFF_REPORT_olivenite_lut ?= build/signoff/$(HANDOFF_TOP)/report.json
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
handoff-libs = $(call HANDOFF_KIT_LIBS_$(1),$(2)) $(if $(filter olivenite_lut,$(1)),build/lut_slice/views/lut_slice_$(2).lib)

handoff_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
handoff_logs = $(HANDOFF_CHECK_DIR)/logs

.PHONY: handoff check-handoff $(addprefix handoff-,$(LEVELS))

# what the hand-off copies, each level's views newer than its final database
handoff-views = $(addprefix build/$(call handoff-folder,$(1))/views/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
handoff-sources = $(call handoff-database,$(1)) $(addprefix build/$(call handoff-folder,$(1))/final.,def gds v) $(call handoff-views,$(1))

# Collects what sign-off judged and never runs the layout flow, so a missing or stale file stops
# it. The top's views must also be newer than the slice's, which its timing model reads.
handoff:
	@status=0; \
	for file in $(foreach level,$(LEVELS),$(call handoff-sources,$(level)) $(HANDOFF_REPORT_$(level))); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; status=1; }; \
	done; \
	$(foreach level,$(LEVELS),$(foreach view,$(call handoff-views,$(level)),\
	  [ $(view) -nt $(call handoff-database,$(level)) ] || { echo "handoff: $(view) is older than the final database"; status=1; };)) \
	for view in $(filter %.lib,$(call handoff-views,olivenite_lut)); do \
	  for slice in $(filter %.lib,$(call handoff-views,lut_slice)); do \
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

# Each level's GDS as sign-off recorded it in its report, against the one handed off. A
# report without the GDS fails.
handoff-signed = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	$(HANDOFF_REPORT_$(1)) build/$(call handoff-folder,$(1))/final.gds
define handoff-checksums
@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS ! -name gds.sha256 | sort | xargs sha256sum > SHA256SUMS
@echo "# level, GDS read by sign-off, GDS handed off" > $(HANDOFF_DIR)/gds.sha256
@status=0; \
$(foreach level,$(LEVELS),signed=$$($(call handoff-signed,$(level)) 2>/dev/null) \
  || { echo "handoff: $(HANDOFF_REPORT_$(level)) records no GDS, so it is no whole sign-off"; signed=none; status=1; }; \
  handed=$$(sha256sum < $(HANDOFF_DIR)/$(level)/$(level).gds | cut -d' ' -f1); \
  echo "$(level) $$signed $$handed" >> $(HANDOFF_DIR)/gds.sha256; \
  [ "$$signed" = none ] || [ "$$signed" = "$$handed" ] || { echo "handoff: $(level).gds is not the GDS in $(HANDOFF_REPORT_$(level))"; status=1; };) \
cat $(HANDOFF_DIR)/gds.sha256; \
exit $$status
endef

# one SDC for each mode and corner, each written in a session with that corner alone
define handoff-level
handoff-$(1):
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $$(call handoff-database,$(1)) $(HANDOFF_DIR)/$(1)/$(1).odb
	cp build/$$(call handoff-folder,$(1))/final.def $(HANDOFF_DIR)/$(1)/$(1).def
	cp build/$$(call handoff-folder,$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $$(call handoff-views,$(1)) $(HANDOFF_DIR)/$(1)/
	HANDOFF_LIBS="$(call handoff-libs,$(1),slow)" HANDOFF_DB=$$(call handoff-database,$(1)) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  $(handoff_run) scripts/write_handoff_netlist.tcl > $(handoff_logs)/$(1).netlist.log 2>&1 \
	  || { tail -n 20 $(handoff_logs)/$(1).netlist.log; exit 1; }
	tail -n 1 $(handoff_logs)/$(1).netlist.log
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  SIGNOFF_MODE=$(mode) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(corner) \
	  HANDOFF_SOURCE_SDC=$(call handoff-project-sdc,$(1),$(mode)) HANDOFF_LIBS="$(call handoff-libs,$(1),$(corner))" \
	  HANDOFF_SPEF=build/$$(call handoff-folder,$(1))/views/$(1)_$(corner).spef HANDOFF_DB=$$(call handoff-database,$(1)) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc \
	  $(handoff_run) scripts/write_handoff_sdc.tcl > $(handoff_logs)/$(1).$(mode).$(corner).sdc.log 2>&1 \
	  || { tail -n 20 $(handoff_logs)/$(1).$(mode).$(corner).sdc.log; exit 1; }; \
	  tail -n 1 $(handoff_logs)/$(1).$(mode).$(corner).sdc.log;))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff-level,$(level))))

# hand-off read back into a fresh timer, once with the hand-off SDC and once with the project's
HANDOFF_TIMER ?= sta
HANDOFF_TOLERANCE ?= 0.010
HANDOFF_CHECK_TIMEOUT ?= 1800
handoff-check-libs = $(call HANDOFF_KIT_LIBS_$(1),$(2)) $(if $(filter olivenite_lut,$(1)),$(HANDOFF_DIR)/lut_slice/lut_slice_$(2).lib)
HANDOFF_CHECK_RUNS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(foreach source,handoff project,$(HANDOFF_CHECK_DIR)/runs/$(level).$(mode).$(corner).$(source).result))))

# a run is named LEVEL.MODE.CORNER.SOURCE
run-level = $(word 1,$(subst ., ,$*))
run-mode = $(word 2,$(subst ., ,$*))
run-corner = $(word 3,$(subst ., ,$*))
run-source = $(word 4,$(subst ., ,$*))
run-sdc = $(strip $(if $(filter handoff,$(run-source)),$(HANDOFF_DIR)/$(run-level)/$(run-level).$(run-mode).$(run-corner).sdc,\
	$(call handoff-project-sdc,$(run-level),$(run-mode))))

$(HANDOFF_CHECK_DIR)/runs/%.result: FORCE
	@CHECK_LEVEL=$(run-level) CHECK_MODE=$(run-mode) CHECK_CORNER=$(run-corner) CHECK_SOURCE=$(run-source) \
	  CHECK_SDC=$(run-sdc) CHECK_LIBS="$(call handoff-check-libs,$(run-level),$(run-corner))" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(run-level)/$(run-level).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(run-level)/$(run-level)_$(run-corner).spef CHECK_OUT=$(dir $@) \
	  timeout $(HANDOFF_CHECK_TIMEOUT) $(HANDOFF_TIMER) -no_init -exit scripts/check_handoff.tcl > $(@:.result=.log) 2>&1 \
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
