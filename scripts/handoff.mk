HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC_func = constraints/$(1).sdc
HANDOFF_SDC_shift = constraints/$(1).shift.sdc

# libraries of a corner for the sessions that write the netlist and the SDC
HANDOFF_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C
HANDOFF_CELLS_typ := sg13g2_stdcell_typ_1p20V_25C
HANDOFF_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C
handoff-sram = $(KIT_DIR)/sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_$(HANDOFF_SRAM_$(2)).lib
HANDOFF_LIBS_lut_slice = $(KIT_DIR)/platform/lib/$(HANDOFF_CELLS_$(1)).lib $(call handoff-sram,256x64,$(1))
HANDOFF_LIBS_olivenite_lut = $(KIT_DIR)/platform/lib/$(HANDOFF_CELLS_$(1)).lib $(call handoff-sram,64x64,$(1)) \
	build/lut_slice/views/lut_slice_$(1).lib

handoff_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
handoff_logs = build/handoff_check/logs

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

# layouts and views of both levels
handoff-views = $(addprefix build/$(1)/views/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
handoff_inputs = $(call PNR_RESULTS,olivenite_lut)/6_final.odb $(call PNR_RESULTS,lut_slice)/6_final.odb \
	$(foreach level,$(LEVELS),$(addprefix build/$(level)/final.,def gds v) $(call handoff-views,$(level)))

# The flow runs only where a layout or a view is missing or older than its database. Rewriting the
# slice's views would restart the top, whose floorplan step depends on their dates.
$(call PNR_RESULTS,olivenite_lut)/6_final.odb:
	$(MAKE) final-olivenite_lut

$(call PNR_RESULTS,lut_slice)/6_final.odb build/lut_slice/final.def build/lut_slice/final.v &:
	$(MAKE) final-lut_slice

$(filter-out $(slice_views),$(call handoff-views,lut_slice)) &: $(call PNR_RESULTS,lut_slice)/6_final.odb
	$(MAKE) views-lut_slice

$(call handoff-views,olivenite_lut) &: $(call PNR_RESULTS,olivenite_lut)/6_final.odb
	$(MAKE) views-olivenite_lut

# hand-off views of both levels, read back in a fresh timer
handoff:
	$(MAKE) --no-print-directory $(handoff_inputs)
	rm -rf $(HANDOFF_DIR) $(handoff_logs)
	mkdir -p $(HANDOFF_DIR) $(handoff_logs)
	cp scripts/setup_kit.sh doc/rebank.rst $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory $(addprefix handoff-,$(LEVELS))
	ls -l $(HANDOFF_DIR)/*
	$(MAKE) --no-print-directory check-handoff

define handoff-level
handoff-$(1):
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(call PNR_RESULTS,$(1))/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
	cp build/$(1)/final.def $(HANDOFF_DIR)/$(1)/$(1).def
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef) \
	  $(HANDOFF_DIR)/$(1)/
	HANDOFF_LIBS="$(call HANDOFF_LIBS_$(1),slow)" HANDOFF_DB=$(call PNR_RESULTS,$(1))/6_final.odb \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  $(handoff_run) scripts/write_handoff_netlist.tcl > $(handoff_logs)/$(1).netlist.log 2>&1 \
	  || { tail -n 20 $(handoff_logs)/$(1).netlist.log; exit 1; }
	tail -n 1 $(handoff_logs)/$(1).netlist.log
	$(foreach mode,$(HANDOFF_MODES),SIGNOFF_MODE=$(mode) HANDOFF_LEVEL=$(1) HANDOFF_SOURCE_SDC=$(call HANDOFF_SDC_$(mode),$(1)) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call HANDOFF_LIBS_$(1),$(corner))" \
	  HANDOFF_SPEF_$(corner)=build/$(1)/views/$(1)_$(corner).spef) \
	  HANDOFF_DB=$(call PNR_RESULTS,$(1))/6_final.odb HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc \
	  $(handoff_run) scripts/write_handoff_sdc.tcl > $(handoff_logs)/$(1).$(mode).sdc.log 2>&1 \
	  || { tail -n 20 $(handoff_logs)/$(1).$(mode).sdc.log; exit 1; }; \
	  tail -n 1 $(handoff_logs)/$(1).$(mode).sdc.log;)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff-level,$(level))))
