# QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/top_picture.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]

read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
read_lef $kit/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $root/build/lut_slice/views/lut_slice.lef
read_def $root/build/olivenite_lut/final.def

# signal routing between and over the slices, supplies left out
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $root/build/olivenite_lut/routed.png
