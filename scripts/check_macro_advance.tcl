# DATABASE, LIBERTY (list), SDC_FILE and ASSUMED (ns) from the environment. The clock advance of each
# macro over the registers that its read data reaches, with the tree built, against the advance that
# placement assumed.
read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

set assumed $::env(ASSUMED)
set least ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set registers {}
  foreach path [find_timing_paths -through [get_pins $name/A_DOUT*] -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    set register [get_cells -of_objects $endpoint]
    if {[get_property $register is_sequential]} {
      lappend registers [get_full_name $register]
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    puts "ADVANCE_ITEM $name reaches no register"
    continue
  }
  set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set advance ""
  foreach register $registers {
    set value [expr {[get_property [get_pins $register/CLK] arrival_min_rise] - $macro_arrival}]
    if {$advance eq "" || $value < $advance} {
      set advance $value
    }
  }
  puts [format "ADVANCE %s %.3f ns over %d registers" $name $advance [llength $registers]]
  if {$least eq "" || $advance < $least} {
    set least $advance
  }
}
if {$least eq ""} {
  puts "ADVANCE_ITEM no macro"
} else {
  puts [format "ADVANCE_LEAST %.3f assumed %.3f" $least $assumed]
  if {$assumed > $least} {
    puts [format "ADVANCE_ITEM placement assumed %.3f ns, the tree gives %.3f ns" $assumed $least]
  }
}
