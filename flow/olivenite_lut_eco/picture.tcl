# QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/olivenite_lut_eco/picture.tcl
# the register core around the ECO, with only the wires of the nets that it routed again

set root [file normalize [file join [file dirname [info script]] ../..]]
set build [expr {[info exists ::env(PICTURE_BUILD)] ? $::env(PICTURE_BUILD) : "$root/build"}]
set out [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build/olivenite_lut_eco/eco.png"}]
set kit $build/kit

read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
read_lef $kit/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $build/lut_slice/views/lut_slice.lef
read_def $build/olivenite_lut_eco/final.def

# box around every pin of the touched nets, with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $build/olivenite_lut_eco/stage/nets_touched.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { continue }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
}

# every other signal wire is taken out of this session's copy
foreach net [$block getNets] {
  if {[$net getName] in $names || [$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $dbu}
}]
puts "picture: area $area um"

# cells as outlines, without pins, names and blockages
save_image -width 480 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Blockages false} \
  $out
