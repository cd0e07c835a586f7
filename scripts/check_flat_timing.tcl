# SIGNOFF_MODE=func CHECK_CORNER=slow CHECK_SDC=... CHECK_LIBS="..." CHECK_NETLISTS="block.v top.v" CHECK_TOP=olivenite_lut
# CHECK_SPEF=top.spef CHECK_BLOCK_SPEF=block.spef CHECK_BLOCK_INSTANCES="u_slice0 ..." CHECK_OUT=dir PNR -exit scripts/check_flat_timing.tcl
# A level alone is timed with CHECK_BLOCK_INSTANCES empty and its blocks' views in CHECK_LIBS.

set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set ::env(SIGNOFF_CORNER) $corner
file mkdir $out
set result $out/$mode.$corner.result
file delete -force $result

set block_spef [expr {[llength $::env(CHECK_BLOCK_INSTANCES)] ? $::env(CHECK_BLOCK_SPEF) : ""}]
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) $block_spef $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# the whole block, every slice as its netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

read_spef $::env(CHECK_SPEF)
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
  read_spef -path $instance $block_spef
}

# The SDC measures port budgets from the built tree, as at sign-off. A layout from before the tree
# (CHECK_CLOCKS=ideal) is timed with ideal clocks, because its clock nets are still unbuffered.
set ideal [expr {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# recovery and removal are judged apart from setup and hold
set sta_recovery_removal_checks_enabled 1

# reports
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3 > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3 > $out/$mode.$corner.hold.rpt
check_setup -verbose > $out/$mode.$corner.check_setup.rpt
report_parasitic_annotation -report_unannotated > $out/$mode.$corner.annotation.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# worst recovery and removal check, from the path group of the asynchronous pins
proc async_slack {delay file} {
  report_checks -path_delay $delay -path_group asynchronous -group_path_count 1 -format end -digits 3 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set slacks [regexp -all -inline -line {\s[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text]
  if {![llength $slacks]} {
    error "no [expr {$delay eq "max" ? "recovery" : "removal"}] check was timed (see $file)"
  }
  return [lindex $slacks 1]
}
set recovery_wns [async_slack max $out/$mode.$corner.recovery.rpt]
set removal_wns [async_slack min $out/$mode.$corner.removal.rpt]

# unconstrained endpoints, less the input ports without loads that check_setup lists too
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set listed 0
set unconstrained {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  incr listed
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    lappend unconstrained $name
  }
}
if {[regexp {There (?:are|is) (\d+) unconstrained} $text -> count] && $count != $listed} {
  error "check_setup counts $count unconstrained endpoints, and lists $listed"
}

# Drivers without parasitics count only where the net has loads and the driver is not a constant,
# because neither an open output nor a tie cell's net is ever timed.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set excused 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set constant 0
  set pin [get_ports -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "report_parasitic_annotation names $name, which can't be found"
    }
    set constant [expr {[get_property [get_property $pin liberty_port] function] in {0 1}}]
  }
  set loaded [expr {[llength [get_fanout -from $pin -pin_levels 1]] > 1}]
  if {$loaded && !$constant} {
    lappend unannotated $name
  } else {
    incr excused
  }
}

# clock arrival over the registers of every level, midway between early and late
set clock_lines {}
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times]} {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    lappend clock_lines [format "  clock %-8s %5d registers, arrival %.3f to %.3f ns, mean %.3f, skew %.3f" [get_name $clock] \
      [llength $times] $least $most [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$most - $least}]]
  }
}

set problems {}
if {$setup_wns < 0} {
  lappend problems "setup slack [format %.3f $setup_wns]"
}
if {$hold_wns < 0} {
  lappend problems "hold slack [format %.3f $hold_wns]"
}
if {$recovery_wns < 0} {
  lappend problems "recovery slack [format %.3f $recovery_wns]"
}
if {$removal_wns < 0} {
  lappend problems "removal slack [format %.3f $removal_wns]"
}
if {[llength $unconstrained]} {
  lappend problems "[llength $unconstrained] unconstrained endpoints, e.g. [lrange $unconstrained 0 4]"
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 4]"
}

set line [format "%-7s %-5s %-10s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f  recovery %8.3f  removal %8.3f  unconstrained %d  unannotated %d (%d unloaded or constant)" \
  $mode $corner [expr {$ideal ? "ideal" : "propagated"}] $setup_wns $setup_tns $hold_wns $hold_tns $recovery_wns $removal_wns \
  [llength $unconstrained] [llength $unannotated] $excused]
puts $line
set file [open $result w]
puts $file $line
foreach clock_line $clock_lines {
  puts $file $clock_line
}
foreach problem $problems {
  puts $file "  $problem"
}
close $file

if {[llength $problems]} {
  puts "timing of $::env(CHECK_TOP) FAILED in $mode at $corner: [join $problems {; }]"
  exit 1
}
