set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set pin_layer Metal3
set pin_size {0.8 0.2}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set core_h [expr {$core_top - $core_bottom}]

# channel edges from the placed column, bottom to top
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend column [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set column [lsort -unique -real -index 0 $column]
if {[llength $column] != 3} {
  utl::error FLW 911 "expected three macro rows, found [llength $column]"
}
lassign $column macro0 macro1 macro2

# groups in order: ports, edge, lowest y, highest y
# The products take the middle 60 % of the east edge, where their registers sit.
set pin_groups [list \
  [list {scan_*} west $core_bottom [lindex $macro0 1]] \
  [list {clk rst_n slice_id* lkp_*} west [lindex $macro0 1] [lindex $macro1 0]] \
  [list {rb_*} west [lindex $macro1 0] $core_top] \
  [list {prod_*} east [expr {$core_bottom + 0.2 * $core_h}] [expr {$core_top - 0.2 * $core_h}]]]

set placed {}
foreach group $pin_groups {
  lassign $group patterns edge low high
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  if {![llength $names]} {
    utl::error FLW 912 "no port matches $patterns"
  }
  set x [expr {$edge eq "west" ? 0.0 : $die_w}]
  set step [expr {($high - $low) / [llength $names]}]
  set y [expr {$low + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    lappend placed $name
    set y [expr {$y + $step}]
  }
  utl::info FLW 913 "[llength $names] pins of $patterns on the $edge edge, [format %.2f $low] to [format %.2f $high] um"
}

# every port must be in some group
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    utl::error FLW 914 "port [get_full_name $port] is in no pin group"
  }
}
