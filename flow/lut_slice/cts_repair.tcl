set slice_dir [file dirname [info script]]
set macro_clock_buffer sg13g2_buf_8
set register_clock_buffer sg13g2_buf_2

# Each gate drives its three macro clock pins through one buffer, and the
# tree of its select and vertex registers through one more, so that the
# macros are clocked 0.3 to 0.5 ns ahead of those registers at the slow
# corner. The select stage needs that time.
set db [ord::get_db]
set block [ord::get_db_block]
dict for {net_name macros} $::macro_clock_pins {
  set root [$block findNet $net_name]
  set gate [[$root getFirstOutput] getInst]
  set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  lassign [$gate getLocation] x y

  # register branch
  set loads [lmap iterm [$root getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set branch [odb::dbNet_create $block ${name}_register_clk]
  $branch setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  set buffer [odb::dbInst_create $block [$db findMaster $register_clock_buffer] ${name}_register_clk_buf]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # macro branch
  set net [odb::dbNet_create $block ${name}_macro_clk]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_macro_clk_buf]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  foreach macro $macros {
    [[$block findInst $macro] findITerm A_CLK] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "[$buffer getName] drives A_CLK of [llength $macros] macros from [$gate getName]"
}
detailed_placement

# port budgets now count from the built tree, and the macros' placement
# latency (macro_latency.sdc) gives way to the tree's own arrival
set ::clock_tree_built 1
unset_clock_latency [get_pins */A_CLK]
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock advance. At 6.25 ns the select stage needs the macros clocked
# about 0.25 ns ahead of where the tree leaves them, and the buffer after the
# gate can give at most 0.04 ns. Each gate therefore takes its clock from a
# node of the same polarity nearer the root, through a chain of buffers that
# sets the advance, and its register branch gets the same delay back, so that
# the select and vertex registers keep their arrival.
set advance $::env(MACRO_CLOCK_ADVANCE)
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc input_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffers one at a time in front of a pin, while each brings the arrival at the
# measured pin nearer the target. The last one is taken out again if it overshoots.
proc delay_chain {pin target location name {measured ""}} {
  if {$measured eq ""} { set measured $pin }
  set block [ord::get_db_block]
  set count 0
  estimate_parasitics -placement
  set error [expr {abs([late_arrival $measured] - $target)}]
  while {[late_arrival $measured] < $target && $count < 12} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin] -location $location \
      -buffer_name ${name} -net_name ${name}]
    estimate_parasitics -placement
    set new_error [expr {abs([late_arrival $measured] - $target)}]
    if {$new_error < $error} {
      set error $new_error
      incr count
      continue
    }
    set inst [$block findInst [get_name $buffer]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  return $count
}

dict for {net_name macros} $::macro_clock_pins {
  set gate [[[$block findNet $net_name] getFirstOutput] getInst]
  set gate_name [$gate getName]
  set name [string map {. _ \\ {} [ {} ] {}} $gate_name]
  set gate_clock [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set before [late_arrival $gate_name/CLK]
  set register_before [late_arrival ${name}_register_clk_buf/X]
  set target [expr {$before - $advance}]

  # nearest node of the same polarity whose driver switches early enough
  set net [$gate_clock getNet]
  set inverted 0
  set tap NULL
  set tap_distance 1e30
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match *inv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [input_clock_net $inst]
    if {$net eq "NULL" || $inverted} continue
    set source [$net getFirstOutput]
    if {$source eq "NULL"} break
    set source_inst [$source getInst]
    if {[late_arrival "[$source_inst getName]/[[$source getMTerm] getName]"] >= $target} continue
    lassign [$source_inst getLocation] source_x source_y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / $dbu}]
    if {$distance < $tap_distance} {
      set tap $net
      set tap_distance $distance
    }
  }
  if {$tap eq "NULL"} {
    utl::error FLW 944 "no clock node $advance ns ahead of $gate_name/CLK"
  }
  $gate_clock disconnect
  $gate_clock connect $tap

  # advance chain, buffers added while they bring the gate nearer the planned arrival
  set chain [delay_chain $gate_name/CLK $target $location ${name}_advance]
  set after [late_arrival $gate_name/CLK]

  # register branch delayed by as much
  set delay [delay_chain ${name}_register_clk_buf/A $register_before $location ${name}_register_delay \
    ${name}_register_clk_buf/X]
  utl::info FLW 945 [format "%s: clock from %s through %d buffers, advance %.3f ns (%.3f to %.3f), register branch %.3f to %.3f ns with %d buffers" \
    $gate_name [$tap getName] $chain [expr {$before - $after}] $before $after $register_before \
    [late_arrival ${name}_register_clk_buf/X] $delay]
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    report_checks -to [get_pins [$inst getName]/GATE] -path_delay min_max -format summary -digits 3
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set summary_file $::env(REPORTS_DIR)/4_cts_summary.rpt
source $slice_dir/summary.tcl
