# One corner per session: with both corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set root [file normalize [file join [file dirname [info script]] ../..]]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set corner $::env(VIEW_CORNER)
set results $root/build/lut_slice/orfs/results/ihp-sg13g2/lut_slice/base
set views $root/build/lut_slice/views
file mkdir $views

set corner_libs {
  slow {platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  typ {platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast {platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
# wire capacitance against the extracted value, as sign-off takes it
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

foreach lib [dict get $corner_libs $corner] {
  read_liberty $kit/$lib
}
read_db $results/$stage.odb

# The driving cells are left out: the model would count the buffer on clk
# into every arc.
set stream [open $root/constraints/lut_slice.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $views/lut_slice.views.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $stream
read_sdc $views/lut_slice.views.sdc

# parasitics: extracted once routed, estimated before
set routed [expr {[string index $stage 0] >= 5}]
if {$routed} {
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
  set spef $views/lut_slice_$corner.spef
  write_spef $spef
  set stream [open $spef]
  set text [read $stream]
  close $stream
  regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [dict get $corner_capacitance $corner] PF" text
  set stream [open $spef w]
  puts -nonewline $stream $text
  close $stream
  read_spef $spef
} else {
  source $kit/platform/setRC.tcl
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lut_slice_$corner $views/lut_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lut_slice.lef
}
