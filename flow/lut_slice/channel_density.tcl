# The global route's last tracks over capacity sit in the two gcell rows under
# the read and write pins of macro 1, where the long write-data and address
# nets of both columns run along the shared channel beside its pin access, and
# where the gap between the columns joins that channel. Cells in those rows and
# in the gap are held to a third of their area, so that they keep room for
# those nets and for the nets that turn out of the gap.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set strip_height 14.4
set strip_density 30

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bottoms {}
set tops {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
  lappend columns [list [$box xMin] [$box xMax]]
}
set channel_high [lindex [lsort -unique -integer $bottoms] 1]
foreach column [lsort -unique $columns] {
  lassign $column x_low x_high
  create_blockage -region [list [expr {$x_low / $dbu}] [expr {$channel_high / $dbu - $strip_height}] \
    [expr {$x_high / $dbu}] [expr {$channel_high / $dbu}]] -max_density $strip_density
}

# gaps between neighbouring columns, above the shared channel
set stack_top [lindex [lsort -unique -integer $tops] end]
set columns [lsort -unique $columns]
for {set index 1} {$index < [llength $columns]} {incr index} {
  set gap_low [lindex $columns [expr {$index - 1}] 1]
  set gap_high [lindex $columns $index 0]
  create_blockage -region [list [expr {$gap_low / $dbu}] [expr {$channel_high / $dbu}] \
    [expr {$gap_high / $dbu}] [expr {$stack_top / $dbu}]] -max_density $strip_density
}
utl::info FLW 973 "[llength $columns] strips under the macro pins and [expr {[llength $columns] - 1}] gaps held to $strip_density% cells"
