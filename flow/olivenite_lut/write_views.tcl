# Views of the whole block for chip integration, one corner per session for the
# same reason as the slice's: with several corners loaded, the fast model takes
# the slow clock-to-output.
set root [file normalize [file join [file dirname [info script]] ../..]]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]
set corner $::env(VIEW_CORNER)
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : ""}]
set results $root/build/olivenite_lut/orfs/results/ihp-sg13g2/olivenite_lut/base
set slice_views $root/build/lut_slice/views
set views $root/build/olivenite_lut/views
file mkdir $views

set corner_libs {
  slow {platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib}
  typ {platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast {platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

foreach lib [dict get $corner_libs $corner] {
  read_liberty $kit/$lib
}
read_liberty $slice_views/lut_slice${grade}_$corner.lib
read_db $results/6_final.odb

# driving cells left out, as for the slice's views
set stream [open $root/constraints/olivenite_lut$grade.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $views/olivenite_lut$grade.views.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $stream
read_sdc $views/olivenite_lut$grade.views.sdc

# parasitics of the corner, from make views-olivenite_lut
read_spef $views/olivenite_lut_$corner.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# the library name is that of the 150 MHz view, as at the slice
write_timing_model -library_name olivenite_lut_$corner $views/olivenite_lut${grade}_$corner.lib
if {$corner eq "slow" && $grade eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/olivenite_lut.lef
}
