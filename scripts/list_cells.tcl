# DATABASE and OUT from the environment: one line per instance with its master, area and kind
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  puts $stream [join [list [$inst getName] [$master getName] [format %.4f $area] [$master getType]] \t]
}
close $stream
