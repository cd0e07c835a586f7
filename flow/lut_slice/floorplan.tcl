# column geometry, um
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set column_origin_x 40.0
set stack_gap 2.0

# Every net to the top macro of a column crosses the middle macro, where only
# TopMetal1 runs upright, one track for each 7.2 um gcell. That is fewer tracks
# than the 128 DIN and DOUT nets of a top macro, so the 60 um gap between the
# columns gives the rest a Metal2 and Metal4 way down. The shared channel also
# carries the vertex outputs east and takes 20 um from the top channel, which
# holds only the top macros' pin logic.
set column_gap 60.0
set shared_channel 100.0
set top_channel 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_uy [expr {[$core yMax] / double($dbu)}]

# macros by master, in hierarchy order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 6} {
  utl::error FLW 901 "expected six $sram_master instances, found [llength $macros]"
}
set master [[ord::get_db] findMaster $sram_master]
set macro_w [expr {[$master getWidth] / double($dbu)}]
set macro_h [expr {[$master getHeight] / double($dbu)}]

# The rows are whole multiples of 3.78 um, so the column (488.34 um) is hung
# from the top of the core and macro 0 may reach below its first row.
set column_h [expr {3 * $macro_h + $shared_channel + $stack_gap + $top_channel}]
set column_origin_y [expr {$core_uy - $column_h}]
if {$column_origin_y < 0.0} {
  utl::error FLW 902 "macro column needs [format %.2f $column_h] um, core ends at $core_uy"
}

# bottom to top: MX, shared channel, R0, stack gap, MX, top channel
set row_y [list $column_origin_y \
  [expr {$column_origin_y + $macro_h + $shared_channel}] \
  [expr {$column_origin_y + 2 * $macro_h + $shared_channel + $stack_gap}]]
set row_orient {MX R0 MX}

# buffer 0 is column A (west), buffer 1 column B
foreach name $macros index {0 1 2 3 4 5} {
  set column [expr {$index / 3}]
  set position [expr {$index % 3}]
  set x [expr {$column_origin_x + $column * ($macro_w + $column_gap)}]
  set y [lindex $row_y $position]
  set inst [$block findInst $name]
  $inst setOrient [lindex $row_orient $position]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  utl::info FLW 903 "$name: column $column, position $position, [lindex $row_orient $position] at [format "(%.2f, %.2f)" $x $y]"
}
