# The flops are swapped here, before the power grid exists, because
# scan_replace crashes on IHP once the grid is built.
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 921 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# scan inputs held low until the chains are stitched
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# a master swap needs equal pins, so each flop is rebuilt as its twin
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  [$twin findITerm SCD] connect $tie_net
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr swapped $master
}
dict for {master count} $swapped {
  utl::info FLW 922 "$count $master swapped for [dict get $scan_twin $master]"
}

# nothing sequential may stay without scan
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl)} $master]} {
    utl::error FLW 923 "[$inst getName] ($master) has no scan twin"
  }
}

# one tie cell beside each scan input
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/sg13g2_tielo/L_LO
