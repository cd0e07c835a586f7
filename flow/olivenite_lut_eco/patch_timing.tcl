# Paths through the ECO's joins and into every read data register, timed on a layout with sign-off's
# parasitics, one corner a session.

set kit $::env(KIT_DIR)
set corner $::env(ECO_CORNER)
set out $::env(ECO_OUT)
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set files {
  slow {platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib slow_1p08V_125C}
  fast {platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib fast_1p32V_m40C}
}
lassign [dict get $files $corner] cells macro spef
file mkdir $out

read_liberty $kit/$cells
read_liberty $kit/$macro
read_liberty $::env(ECO_SLICE_VIEWS)/lut_slice_$corner.lib
read_db $::env(ECO_DATABASE)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_PARASITICS)/$spef.spef

# join pins of the patch, from its move lines
set joins {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "move"} {
    lappend joins [get_pins [string map {[ \\[ ] \\]} [lindex $line 1]]/[lindex $line 2]]
  }
}
close $stream
if {![llength $joins]} { error "the patch has no join pin" }

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set read_data [get_pins -of_objects [get_cells u_register_core.read_data*] -filter "direction == input"]
report_checks -path_delay $delay -through $joins -format full_clock_expanded -fields {capacitance slew fanout} \
  -digits 3 > $out/patch.$corner.rpt
report_checks -path_delay $delay -to $read_data -group_path_count 1 -format full_clock_expanded -digits 3 \
  > $out/read_data.$corner.rpt

# one line each for the record
foreach {name file} [list patch $out/patch.$corner.rpt read_data $out/read_data.$corner.rpt] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "no slack in $file" }
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  puts "eco timing: $corner $delay $name $slack from $start to $end"
}
