# QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/olivenite_lut/picture.tcl
# PICTURE_BUILD names another build folder, PICTURE_OUT another picture

set root [file normalize [file join [file dirname [info script]] ../..]]
set build [expr {[info exists ::env(PICTURE_BUILD)] ? $::env(PICTURE_BUILD) : "$root/build"}]
set out [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build/olivenite_lut/routed.png"}]
set kit $build/kit

read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
read_lef $kit/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $build/lut_slice/views/lut_slice.lef
read_def $build/olivenite_lut/final.def

# signal routing, supplies left out
save_image -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out
