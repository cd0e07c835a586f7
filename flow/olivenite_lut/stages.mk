top_results := $(call PNR_RESULTS,olivenite_lut)
slice_views := $(addprefix build/lut_slice/views/,lut_slice.lef lut_slice_slow.lib lut_slice_fast.lib)
top_final := $(addprefix build/olivenite_lut/final.,def gds v)

# slice views
# The slice's own targets make its views and GDS where they are missing.
$(slice_views) build/lut_slice/final.gds &:
	$(MAKE) views-lut_slice

# New views of the slice restart the top from its netlist, as a new netlist does.
build/olivenite_lut/slice.inputs: $(slice_views) FORCE
	@$(call write-stamp,$@,$(slice_views))

build/olivenite_lut/slice.staged: build/olivenite_lut/slice.inputs
	rm -f $(top_results)/1_synth.odb
	cp $< $@

build/olivenite_lut/pnr.staged: build/olivenite_lut/slice.staged

# final layout, merged with the slices' GDS
.PHONY: final-olivenite_lut
finish-olivenite_lut: build/lut_slice/final.gds

final-olivenite_lut: finish-olivenite_lut
	@$(MAKE) --no-print-directory $(top_final)

build/olivenite_lut/final.def: $(top_results)/6_final.odb
	DATABASE=$< DEF_OUT=$@ $(PNR_EXE) -exit scripts/write_def.tcl > build/olivenite_lut/final_def.log 2>&1 \
	  || { tail -n 20 build/olivenite_lut/final_def.log; exit 1; }

build/olivenite_lut/final.gds: $(top_results)/6_final.gds
	cp $< $@

build/olivenite_lut/final.v: $(top_results)/6_final.v
	cp $< $@

# Views of the whole block for chip integration, one corner in each session, with parasitics
# extracted as for the slice's. They are written from the final layout and never run the flow,
# whose finish step would merge the GDS again after sign-off has read it. Run
# final-olivenite_lut first. Each grade's timing views are written from its own constraints and
# the slice's views of that grade.
.PHONY: views-olivenite_lut
views-olivenite_lut:
	@[ -f $(top_results)/6_final.odb ] || { echo "views-olivenite_lut: no final database, run make final-olivenite_lut"; exit 1; }
	mkdir -p build/olivenite_lut/views
	VIEW_LEVEL=olivenite_lut VIEW_DIR=build/olivenite_lut/views VIEW_DEF=build/olivenite_lut/final.def KIT_DIR=$(KIT_DIR) \
	  VIEW_LEFS="$(addprefix $(KIT_DIR)/,platform/lef/sg13g2_tech.lef platform/lef/sg13g2_stdcell.lef \
	    sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef) build/lut_slice/views/lut_slice.lef" \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/extract_views.tcl > build/olivenite_lut/views/extract.log 2>&1 \
	  || { tail -n 20 build/olivenite_lut/views/extract.log; exit 1; }
	for grade in $(GRADE_WORDS); do \
	  for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_GRADE=$$grade KIT_DIR=$(KIT_DIR) \
	      $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/olivenite_lut/write_views.tcl \
	      > build/olivenite_lut/views/$$corner$$grade.log 2>&1 \
	      || { tail -n 20 build/olivenite_lut/views/$$corner$$grade.log; exit 1; }; \
	  done; \
	done
	$(call compare-grade-views,build/olivenite_lut/views,olivenite_lut)
