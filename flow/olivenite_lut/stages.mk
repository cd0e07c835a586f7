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

# views of the whole block for chip integration, one corner in each session
.PHONY: views-olivenite_lut
views-olivenite_lut: final-olivenite_lut
	mkdir -p build/olivenite_lut/views
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner KIT_DIR=$(KIT_DIR) \
	    $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/olivenite_lut/write_views.tcl \
	    > build/olivenite_lut/views/$$corner.log 2>&1 \
	    || { tail -n 20 build/olivenite_lut/views/$$corner.log; exit 1; }; \
	done
