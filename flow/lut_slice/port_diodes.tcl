set diode_master sg13g2_antennanp

# The top sees only the abstract of this block, which carries no antenna
# figures for its pins. Each input therefore gets a diode on its net inside
# the block, placed beside the cell that it feeds first.
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $diode_master]
set count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set diode [odb::dbInst_create $block $master [string map {[ _ ] {}} [$port getName]]_diode]
  [$diode findITerm A] connect $net
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}
utl::info FLW 971 "$count input diodes"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
