# QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/lut_slice/picture.tcl

set root [file normalize [file join [file dirname [info script]] ../..]]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]

read_lef $kit/platform/lef/sg13g2_tech.lef
read_lef $kit/platform/lef/sg13g2_stdcell.lef
read_lef $kit/sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $root/build/lut_slice/final.def

# signal routing over the macros, supplies left out
save_image -width 3000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $root/build/lut_slice/routed.png
