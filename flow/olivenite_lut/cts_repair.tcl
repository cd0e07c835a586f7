# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# table macros clocked ahead of the registers
# The tree balances the registers against the slices' own insertion delay and
# leaves the table macros wherever that chain of buffers passes. A register read
# takes 5.5 ns from A_CLK to A_DOUT, so each table gets a buffer of its own,
# placed at a tree net that arrives well before the registers. A clock pin that
# still comes less than 0.3 ns before the register mean is moved to an earlier
# net. The SRAM inputs have about 5 ns of setup to spare, so an early clock
# costs them nothing.
set advance 0.8
set least_advance 0.3
set reach 400.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set buffer [[ord::get_db] findMaster sg13g2_buf_8]

set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# tree nets of the same sense as clk, with their arrival and the place of their driver
set taps {}
set front [list [[$block findBTerm clk] getNet] 0]
while {[llength $front]} {
  set next {}
  foreach {net inverted} $front {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set sense [expr {$inverted ^ [$cell is_inverter]}]
        lappend next [$output getNet] $sense
        if {!$sense} {
          set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
          lappend taps [list [$output getNet] $arrival [$inst getLocation]]
        }
      }
    }
  }
  set front $next
}

set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { lappend tables $inst }
}
set table_nets [lmap inst $tables { [$inst findITerm A_CLK] getNet }]

foreach inst $tables {
  set clock_pin [$inst findITerm A_CLK]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # nearby taps from the latest one at or before the aim, then earlier ones
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival place
    set distance [expr {(abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)) / $dbu}]
    if {$net in $table_nets || $distance > $reach || [llength [$net getITerms]] > 7} continue
    lappend candidates [list $arrival $net $place]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set start 0
  while {$start < [llength $candidates] - 1 && [lindex $candidates $start 0] > $mean - $advance} { incr start }
  set candidates [lrange $candidates $start end]
  if {![llength $candidates]} {
    utl::warn FLW 951 "no tree net within $reach um for [$inst getName]/A_CLK"
    continue
  }

  set name [string map {. _} [$inst getName]]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $block $buffer ${name}_clock_buffer]
  [$cell findITerm X] connect $net
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net

  # the leaf buffer that fed only this pin goes
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
  }

  foreach candidate $candidates {
    lassign $candidate arrival tap place
    set input [$cell findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $tap
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set at [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    utl::info FLW 952 [format "%s/A_CLK on %s (%.3f ns) arrives at %.3f ns, against a register mean of %.3f ns" \
      [$inst getName] [$tap getName] $arrival $at $mean]
    if {$at <= $mean - $least_advance} break
  }
  $cell setDoNotTouch 1
}

# far spare leaves
# The tree builder can hang spare flops in a channel between two slices on a
# leaf of their own in the east strip, 450 um away, whose smallest buffer then
# ramps the clock in 229 ps at typ against the limit of 150 ps (top run 43).
# A leaf buffer that drives only spare flops that far away gets the strongest
# size. Its latency does not matter while the flops stay unused.
set far_leaf 250.0
set strong_buffer sg13g2_buf_8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set cell [sta::find_liberty_cell [[$driver_inst getMaster] getName]]
  if {$cell eq "" || ![$cell is_buffer] || [[$driver_inst getMaster] getName] eq $strong_buffer} continue
  lassign [$driver_inst getLocation] x y
  set farthest 0.0
  set only_spares 1
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {![string match spare_g* [[$load getInst] getName]]} { set only_spares 0 }
    lassign [[$load getInst] getLocation] load_x load_y
    set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
  }
  if {$only_spares && $farthest > $far_leaf} {
    utl::info FLW 953 [format "%s drives spare flops on %s up to %.0f um away, resized to %s" \
      [$driver_inst getName] [$net getName] $farthest $strong_buffer]
    replace_cell $driver_inst $strong_buffer
  }
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
