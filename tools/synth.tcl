set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(KIT_DIR)/platform
set sram $::env(KIT_DIR)/sram

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty {*}[lsort [glob $sram/lib/*_slow_1p08V_125C.lib]]

# without the LEFs the wire load model of the library is used
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
read_lef {*}[lsort [glob $sram/lef/*.lef]]

# cells barred by the platform, and pads
set config [open $platform/config.mk]
set text [string map [list "\\\n" " "] [read $config]]
close $config
set dont_use {}
foreach {line cells} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*\+?=(.*)$} $text] {
  lappend dont_use {*}$cells
}
if {$dont_use eq ""} { error "no DONT_USE_CELLS in $platform/config.mk" }
set_dont_use -quiet [concat $dont_use sg13g2_IOPad*]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers keep their RTL names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are found by the instance name u_cell of the clock_gate wrapper. Without dont_touch an
# always-enabled gate would be removed.
set gates [get_cells -quiet -hierarchical *.u_cell]
if {[llength $gates] > 0} { set_dont_touch $gates }

synthesize -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# summary
array set count {logic 0 buffer 0}
array set area {logic 0.0 buffer 0.0}
set macros {}
foreach cell [get_cells -hierarchical *] {
  set kind logic
  if {[get_property $cell is_macro]} {
    set kind [get_property $cell ref_name]
    if {$kind ni $macros} {
      lappend macros $kind
      set count($kind) 0
      set area($kind) 0.0
    }
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  }
  incr count($kind)

  # black boxes have no area
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} { set area($kind) [expr {$area($kind) + $cell_area}] }
}
set flops 0
foreach register [all_registers -edge_triggered] {
  if {![get_property $register is_macro]} { incr flops }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-32s %s" level $top]
puts $summary [format "%-32s %d" cells [expr {$count(logic) + $count(buffer)}]]
puts $summary [format "%-32s %d" cells_without_buffers $count(logic)]
puts $summary [format "%-32s %d" buffers $count(buffer)]
puts $summary [format "%-32s %d" flops $flops]
puts $summary [format "%-32s %.1f" cell_area_um2 [expr {$area(logic) + $area(buffer)}]]
puts $summary [format "%-32s %.1f" cell_area_without_buffers_um2 $area(logic)]
foreach macro [lsort $macros] {
  puts $summary [format "%-32s %d  %.1f um2" $macro $count($macro) $area($macro)]
}
puts $summary [format "%-32s %.3f ns  (ideal clocks)" worst_slack [worst_slack -max]]
close $summary

report_results > $out/report.txt
report_cell_usage >> $out/report.txt
report_estimate -path_count 3 >> $out/report.txt
report_checks -path_count 3 >> $out/report.txt
