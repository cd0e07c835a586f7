# placed layout for the floorplan check and pictures
write_def $::env(RESULTS_DIR)/3_place.def

# slack at each corner
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
file delete -force $timing
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -format summary -digits 3 >> $timing
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -format summary -digits 3 >> $timing
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
