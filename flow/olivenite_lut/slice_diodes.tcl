# An abstract written by the flow can lack antenna values on some pins, and the
# router's check then cannot see the gates behind the slice inputs or the gates
# that the slice outputs drive. Each of them gets a diode of its own beside the
# pin, whatever the abstract states.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode net iterm} {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $diode "slice_diode_[incr ::slice_diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

set ::slice_diodes 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "lut_slice"} continue
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $slice} {
          add_diode $block $diode $net $load
        }
      }
    }
  }
}
utl::info FLW 941 "$::slice_diodes diodes at the slice pins"

global_connect
detailed_placement
check_placement -verbose
