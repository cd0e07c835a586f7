slice_results = $(call PNR_RESULTS,lut_slice)
slice_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

.PHONY: final-lut_slice views-lut_slice

# final layout from the finish stage
final-lut_slice: finish-lut_slice
	$(slice_run) flow/lut_slice/write_final.tcl > build/lut_slice/final_def.log 2>&1 \
	  || { tail -n 20 build/lut_slice/final_def.log; exit 1; }
	cp $(slice_results)/6_final.gds build/lut_slice/final.gds
	cp $(slice_results)/6_final.v build/lut_slice/final.v

# abstract and timing views for the top, one corner in each session
views-lut_slice: final-lut_slice
	mkdir -p build/lut_slice/views
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner ABSTRACT_SOURCE=6_final KIT_DIR=$(KIT_DIR) \
	    $(slice_run) flow/lut_slice/write_views.tcl > build/lut_slice/views/$$corner.log 2>&1 \
	    || { tail -n 20 build/lut_slice/views/$$corner.log; exit 1; }; \
	done
