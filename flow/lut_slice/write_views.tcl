# One corner per session: with both corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set root [file normalize [file join [file dirname [info script]] ../..]]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set corner $::env(VIEW_CORNER)
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : ""}]
set results $root/build/lut_slice/orfs/results/ihp-sg13g2/lut_slice/base
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$root/build/lut_slice/views"}]
file mkdir $views

set corner_libs {
  slow {platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  typ {platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast {platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

foreach lib [dict get $corner_libs $corner] {
  read_liberty $kit/$lib
}
read_db $results/$stage.odb

# The driving cells are left out: the model would count the buffer on clk
# into every arc.
set stream [open $root/constraints/lut_slice$grade.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $views/lut_slice$grade.views.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $stream
read_sdc $views/lut_slice$grade.views.sdc

# parasitics: sign-off's extraction once routed (make views-lut_slice), estimates before
set routed [expr {[string index $stage 0] >= 5}]
if {$routed} {
  read_spef $views/lut_slice_$corner.spef
} else {
  source $kit/platform/setRC.tcl
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Both grades keep the library name, so that their views can be compared as files.
write_timing_model -library_name lut_slice_$corner $views/lut_slice${grade}_$corner.lib
if {$corner eq "slow" && $grade eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/lut_slice.lef
}
