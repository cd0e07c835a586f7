set slice_dir [file dirname [info script]]

# placed layout for pictures and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set summary_file $::env(REPORTS_DIR)/3_place_summary.rpt
source $slice_dir/summary.tcl
