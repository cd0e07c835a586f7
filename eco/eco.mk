# Release 1.2: STATUS bit 6 as a metal-only change of the release 1.1 top on its spare cells

ECO_LEVEL := olivenite_lut_eco
ECO_DIR := build/$(ECO_LEVEL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json designs

.PHONY: eco-source synth-$(ECO_LEVEL) eco-olivenite_lut views-$(ECO_LEVEL)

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

# The patch against the routed release top, found by pairing the synthesized netlist of the patched
# RTL with the layout by register names (tools/eco_patch.tcl). The synthesized netlist of the frozen
# RTL is paired too, so that what the layout added (scan, hold and repair buffers, spares) does not
# count as change.
ECO_BASE := $(call PNR_RESULTS,olivenite_lut)
ECO_RESULTS := $(CURDIR)/$(ECO_DIR)/orfs/results/$(PLATFORM)/olivenite_lut/eco
ECO_SIGNOFF_PARASITICS := build/signoff/olivenite_lut/parasitics
ECO_SLOW_LIBS := $(KIT_DIR)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_DIR)/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib build/lut_slice/views/lut_slice_slow.lib

$(ECO_DIR)/patch.inputs: FORCE
	@$(call write-stamp,$@,$(ECO_BASE)/6_final.odb build/olivenite_lut/synth.v $(ECO_DIR)/synth.v tools/eco_patch.tcl)

$(ECO_DIR)/patch.txt: $(ECO_DIR)/patch.inputs $(ECO_DIR)/synth.v
	ECO_LIBS="$(ECO_SLOW_LIBS)" ECO_DATABASE=$(ECO_BASE)/6_final.odb ECO_FROZEN_NETLIST=build/olivenite_lut/synth.v \
	  ECO_PATCHED_NETLIST=$(ECO_DIR)/synth.v ECO_PATCH_OUT=$@.new \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit tools/eco_patch.tcl > $(ECO_DIR)/patch.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }
	mv $@.new $@
	tail -n 1 $(ECO_DIR)/patch.log

# Spares take the patch on the routed release top, with sign-off's parasitics of that layout read
# before the edit. The result stands as 6_1_fill of the flow variant eco, whose report and GDS steps
# the flow then runs as for any layout.
$(ECO_DIR)/eco.inputs: $(ECO_DIR)/patch.txt FORCE
	@$(call write-stamp,$@,$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_DIR)/patch.txt \
	  $(wildcard $(ECO_SIGNOFF_PARASITICS)/*.spef) $(SDC_olivenite_lut) $(sort $(wildcard flow/olivenite_lut_eco/*)) \
	  $(slice_views) build/lut_slice/final.gds build/kit/source.sha256)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/eco.inputs $(ECO_DIR)/patch.txt
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  [ $(ECO_SIGNOFF_PARASITICS)/$$corner.spef -nt build/olivenite_lut/final.def ] \
	    || { echo "eco: no sign-off parasitics of the release top at $$corner, run signoff on signoff/olivenite_lut.toml"; exit 1; }; \
	done
	rm -rf $(ECO_DIR)/orfs $(ECO_DIR)/stage && mkdir -p $(ECO_RESULTS) $(ECO_DIR)/stage
	ECO_OUT=$(ECO_DIR)/stage KIT_DIR=$(KIT_DIR) ECO_SLICE_VIEWS=build/lut_slice/views \
	  ECO_PARASITICS=$(ECO_SIGNOFF_PARASITICS) ECO_DATABASE=$(ECO_BASE)/6_final.odb ECO_SDC=$(SDC_olivenite_lut) \
	  ECO_PATCH=$(ECO_DIR)/patch.txt ECO_DATABASE_OUT=$@.new NUM_CORES=$(NUM_CORES) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit flow/olivenite_lut_eco/eco.tcl > $(ECO_DIR)/stage/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/stage/eco.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/stage/eco.log
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $@.new $@

eco-olivenite_lut: $(addprefix $(ECO_DIR)/,final.def final.gds final.v spares_used.txt)

$(addprefix $(ECO_RESULTS)/6_final.,odb gds v) &: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/olivenite_lut/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) KIT_DIR=$(KIT_DIR) \
	  NUM_CORES=$(NUM_CORES) do-6_report do-gds

$(ECO_DIR)/final.def: $(ECO_RESULTS)/6_final.odb
	DATABASE=$< DEF_OUT=$@ $(PNR_EXE) -exit scripts/write_def.tcl > $(ECO_DIR)/final_def.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/final_def.log; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

$(ECO_DIR)/final.v: $(ECO_RESULTS)/6_final.v
	cp $< $@

$(ECO_DIR)/spares_used.txt: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_DIR)/stage/spares_used.txt $@

# views of the top after the ECO, from its final layout, as for the release top
views-$(ECO_LEVEL):
	@[ -f $(ECO_RESULTS)/6_final.odb ] || { echo "views-$(ECO_LEVEL): no final database, run make eco-olivenite_lut"; exit 1; }
	mkdir -p $(ECO_DIR)/views
	VIEW_LEVEL=olivenite_lut VIEW_DIR=$(ECO_DIR)/views VIEW_DEF=$(ECO_DIR)/final.def KIT_DIR=$(KIT_DIR) \
	  VIEW_LEFS="$(addprefix $(KIT_DIR)/,platform/lef/sg13g2_tech.lef platform/lef/sg13g2_stdcell.lef \
	    sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef) build/lut_slice/views/lut_slice.lef" \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/extract_views.tcl > $(ECO_DIR)/views/extract.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/views/extract.log; exit 1; }
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner KIT_DIR=$(KIT_DIR) \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/olivenite_lut_eco/write_views.tcl \
	    > $(ECO_DIR)/views/$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/views/$$corner.log; exit 1; }; \
	done

# the ECO's wires around the register core
.PHONY: picture-$(ECO_LEVEL)
picture-$(ECO_LEVEL):
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/olivenite_lut_eco/picture.tcl

# paths of the patch at sign-off's parasitics: LAYOUT=release for the release top, eco for the ECO
.PHONY: patch-timing-$(ECO_LEVEL)
patch-timing-$(ECO_LEVEL): LAYOUT ?= eco
patch-timing-$(ECO_LEVEL): $(ECO_DIR)/patch.txt
	@status=0; \
	for corner in slow fast; do \
	  ECO_CORNER=$$corner ECO_OUT=$(ECO_DIR)/timing/$(LAYOUT) KIT_DIR=$(KIT_DIR) ECO_SLICE_VIEWS=build/lut_slice/views \
	    ECO_DATABASE=$(if $(filter release,$(LAYOUT)),$(ECO_BASE),$(ECO_RESULTS))/6_final.odb ECO_SDC=$(SDC_olivenite_lut) \
	    ECO_PARASITICS=build/signoff/$(if $(filter release,$(LAYOUT)),olivenite_lut,$(ECO_LEVEL))/parasitics \
	    ECO_PATCH=$(ECO_DIR)/patch.txt \
	    $(PNR_EXE) -threads $(NUM_CORES) -exit flow/olivenite_lut_eco/patch_timing.tcl \
	    > $(ECO_DIR)/patch_timing.$(LAYOUT).$$corner.log 2>&1 || { tail -n 5 $(ECO_DIR)/patch_timing.$(LAYOUT).$$corner.log; status=1; }; \
	  grep '^eco timing:' $(ECO_DIR)/patch_timing.$(LAYOUT).$$corner.log; \
	done; \
	exit $$status
