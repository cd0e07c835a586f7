# Views of the whole block for chip integration, one corner per session for the
# same reason as the slice's: with several corners loaded, the fast model takes
# the slow clock-to-output.
set root [file normalize [file join [file dirname [info script]] ../..]]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]
set corner $::env(VIEW_CORNER)
set results $root/build/olivenite_lut/orfs/results/ihp-sg13g2/olivenite_lut/base
set slice_views $root/build/lut_slice/views
set views $root/build/olivenite_lut/views
file mkdir $views

set corner_libs {
  slow {platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib}
  typ {platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast {platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

foreach lib [dict get $corner_libs $corner] {
  read_liberty $kit/$lib
}
read_liberty $slice_views/lut_slice_$corner.lib
read_db $results/6_final.odb

# driving cells left out, as for the slice's views
set stream [open $root/constraints/olivenite_lut.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $views/olivenite_lut.views.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $stream
read_sdc $views/olivenite_lut.views.sdc

# extracted parasitics, scaled per corner
# The flow's database prices each cut at a tenth of the technology LEF's
# resistance, which read the top's reset tree 0.15 ns fast. The cuts are set
# from the LEF before extraction, as sign-off extracts.
set stream [open $kit/platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $stream] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    lappend cuts $layer $ohms
  }
}
close $stream
if {![info exists cuts]} {
  error "no cut resistance in $kit/platform/lef/sg13g2_tech.lef"
}
puts "cut resistances from the technology LEF: $cuts"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/platform/rcx_patterns.rules
set spef $views/olivenite_lut_$corner.spef
write_spef $spef
set stream [open $spef]
set text [read $stream]
close $stream
regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [dict get $corner_capacitance $corner] PF" text
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
read_spef $spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name olivenite_lut_$corner $views/olivenite_lut_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/olivenite_lut.lef
}
