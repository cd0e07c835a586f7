slice_results = $(call PNR_RESULTS,lut_slice)
slice_run = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

.PHONY: final-lut_slice views-lut_slice

# final layout from the finish stage
final-lut_slice: finish-lut_slice
	$(slice_run) flow/lut_slice/write_final.tcl > build/lut_slice/final_def.log 2>&1 \
	  || { tail -n 20 build/lut_slice/final_def.log; exit 1; }
	cp $(slice_results)/6_final.gds build/lut_slice/final.gds
	cp $(slice_results)/6_final.v build/lut_slice/final.v

# Abstract and timing views for the top, one corner in each session. The parasitics are
# extracted from the final DEF as sign-off extracts them, because the router's own extraction
# gave 4.6% more wire capacitance than sign-off's. Each grade's timing views are written from its
# own constraints, and grades.txt says whether they equal the 150 MHz ones.
views-lut_slice: final-lut_slice
	mkdir -p build/lut_slice/views
	VIEW_LEVEL=lut_slice VIEW_DIR=build/lut_slice/views VIEW_DEF=build/lut_slice/final.def KIT_DIR=$(KIT_DIR) \
	  VIEW_LEFS="$(addprefix $(KIT_DIR)/,platform/lef/sg13g2_tech.lef platform/lef/sg13g2_stdcell.lef \
	    sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)" \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/extract_views.tcl > build/lut_slice/views/extract.log 2>&1 \
	  || { tail -n 20 build/lut_slice/views/extract.log; exit 1; }
	for grade in $(GRADE_WORDS); do \
	  for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_GRADE=$$grade ABSTRACT_SOURCE=6_final KIT_DIR=$(KIT_DIR) \
	      $(slice_run) flow/lut_slice/write_views.tcl > build/lut_slice/views/$$corner$$grade.log 2>&1 \
	      || { tail -n 20 build/lut_slice/views/$$corner$$grade.log; exit 1; }; \
	  done; \
	done
	$(call compare-grade-views,build/lut_slice/views,lut_slice)
