set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# late rising arrival of the clock at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 951 "no clock arrival at $pin"
  }
  return $late
}

# clock pins below a gated net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[llength $outputs] == 1 && [llength [$inst getITerms]] <= 4} {
      lappend sinks {*}[clock_sinks [lindex $outputs 0]]
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc slice_summary {corners sram_master} {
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

  # macro inputs: hold
  puts "\nmacro inputs, hold"
  foreach corner $corners {
    report_checks -to $srams -path_delay min -scenes $corner -group_path_count 1 -format summary -digits 3
  }

  # macro clock against the registers of its gate
  puts "\nmacro clock, late rising arrival in ns"
  puts [format "%-42s %-6s %8s %8s %8s" gate corner macros registers early]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    set macro_pins [lsearch -all -inline $sinks */A_CLK]
    if {![llength $macro_pins]} continue
    set register_pins [lsearch -all -inline -not $sinks */A_CLK]
    foreach corner $corners {
      set macro_time [mean [lmap pin $macro_pins {clock_arrival $pin $corner}]]
      set register_time [mean [lmap pin $register_pins {clock_arrival $pin $corner}]]
      puts [format "%-42s %-6s %8.3f %8.3f %8.3f" [$inst getName] $corner \
        $macro_time $register_time [expr {$register_time - $macro_time}]]
    }
  }
  report_clock_latency -digits 3

  # gated branches against each other
  puts "\ngated branches, late rising arrival at their registers in ns"
  puts [format "%-42s %-6s %6s %8s %8s %8s" gate corner sinks mean least most]
  foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set register_pins [lsearch -all -inline -not [clock_sinks [[$inst findITerm GCLK] getNet]] */A_CLK]
    if {![llength $register_pins]} continue
    foreach corner $corners {
      set times [lmap pin $register_pins {clock_arrival $pin $corner}]
      puts [format "%-42s %-6s %6d %8.3f %8.3f %8.3f" [$inst getName] $corner [llength $times] \
        [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

tee -file $summary_file -quiet [list slice_summary $::env(CORNERS) $sram_master]
