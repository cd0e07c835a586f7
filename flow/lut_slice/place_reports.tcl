set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# placed layout for pictures and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def

proc place_summary {corners sram_master} {
  report_design_area
  report_cell_usage

  puts "\nworst slack and total negative slack, setup"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "worst slack and total negative slack, hold"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner $corners {
    puts "\nworst paths, $corner corner"
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format summary -digits 3
  }

  puts "\nworst setup endpoints"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary -digits 3

  # select stage: macro clock to DOUT to the vertex register
  set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
  puts "\nselect stage"
  report_checks -from $srams -path_delay max -group_path_count 6 -endpoint_path_count 1 -format summary -digits 3
  report_checks -from $srams -path_delay max -fields {fanout cap slew} -digits 3
}

estimate_parasitics -placement
tee -file $::env(REPORTS_DIR)/3_place_summary.rpt -quiet \
  [list place_summary $::env(CORNERS) $sram_master]
