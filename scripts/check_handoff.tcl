set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set source $::env(CHECK_SOURCE)
set sdc $::env(CHECK_SDC)
set out $::env(CHECK_OUT)
set run $level.$mode.$corner.$source
file mkdir $out
set result $out/$run.result
file delete -force $result

if {$source ni {handoff project}} {
  error "CHECK_SOURCE is $source, not handoff or project"
}
set inputs [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc]
if {[info exists ::env(CHECK_DEF)]} {
  lappend inputs {*}$::env(CHECK_LEFS) $::env(CHECK_DEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}

set stream [open $sdc]
set sdc_text [read $stream]
close $stream
set problems {}
set notes {}

# The output of a step, also kept in the log. An error stops the run, and a warning about the
# hand-off's own files is a problem unless the caller judges the warnings itself.
proc run_step {name script {counted 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$name: $error"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {$counted && $::source eq "handoff" && [llength $warnings]} {
    lappend ::problems "$name: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $text
}

# The hand-off SDC stands alone: plain SDC commands, no variables, sources or sign-off procedures.
if {$source eq "handoff"} {
  unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_CORNER)
  set allowed {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
    set_timing_derate set_driving_cell set_input_transition set_load set_max_transition set_max_fanout
    set_max_capacitance
  }
  set number 0
  foreach line [split [string map [list "\\\n" " "] $sdc_text] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)} $line -> command
    if {$command ni $allowed} {
      lappend problems "SDC line $number: $command is no plain SDC command"
    }
    if {[regexp {::env|\$::|at_mean_arrival|mean_clock_arrival|clock_arrival} $line]} {
      lappend problems "SDC line $number: depends on the sign-off environment"
    }
  }
} else {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
}

foreach lib $::env(CHECK_LIBS) {
  run_step read_liberty [list read_liberty $lib]
}
if {[info exists ::env(CHECK_DEF)]} {
  foreach lef $::env(CHECK_LEFS) {
    run_step read_lef [list read_lef $lef]
  }
  run_step read_def { read_def $::env(CHECK_DEF) }
} else {
  run_step read_verilog { read_verilog $::env(CHECK_NETLIST) }
  run_step link_design { link_design $level }
}
run_step read_spef { read_spef $::env(CHECK_SPEF) }

set text [run_step read_sdc { read_sdc $sdc }]
set missing [regexp -all -inline -line {^Warning.*not found.*$} $text]
foreach warning $missing {
  puts "not found: $warning"
}

# sign-off propagates the clocks after the SDC; the hand-off SDC must do so itself
if {$source eq "project"} {
  set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend problems "clock [get_name $clock] is ideal"
  }
}

# A port whose only bound is set_max_delay -from (an asynchronous reset) has no input delay
# on purpose, so check_setup's note on it is kept but does not count.
set bounded {}
foreach {all names} [regexp -all -inline {set_max_delay [^\n]*-from \[get_ports \{?([^\]\}]*)\}?\]} $sdc_text] {
  lappend bounded {*}$names
}

set text [run_step check_setup { check_setup -verbose } 0]
set stream [open $out/$run.check_setup.rpt w]
puts -nonewline $stream $text
close $stream
set findings 0
set heading ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count heading]} continue
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {[string trim $line] ne ""} {
      error "check_setup line not understood: $line"
    }
    continue
  }
  if {[string match "*missing set_input_delay" $heading] && $name in $bounded} {
    lappend notes "$name has no input delay, only set_max_delay -from"
    continue
  }
  incr findings
  lappend problems "check_setup: $heading: $name"
}

# checks that sign-off times as well
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/$run.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/$run.hold.rpt

# worst slack of each kind of check, named as in sign-off's report
set roles {setup output_setup recovery hold output_hold removal}
set worst [dict create]
set others [dict create]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set role [string map {" " _} [$end check_role]]
    set slack [expr {[$end slack] * 1e9}]
    if {$role ni $roles} {
      dict incr others $role
      continue
    }
    if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
  }
}
dict for {role count} $others {
  lappend notes "$count endpoints of $role checks, not compared"
}
set figures {}
foreach role $roles {
  lappend figures $role [expr {[dict exists $worst $role] ? [format %.4f [dict get $worst $role]] : "none"}]
}

# the reference run only records its figures
if {$source eq "project"} {
  set problems {}
}
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
set stream [open $result w]
puts $stream "$level $mode $corner $source $figures not_found [llength $missing] findings $findings $status"
foreach note $notes {
  puts $stream "  note: $note"
}
foreach warning $missing {
  puts $stream "  not found: $warning"
}
foreach problem $problems {
  puts $stream "  $problem"
}
close $stream

puts [join [list "$run: $figures" {*}$notes {*}$problems] "\n  "]
if {$status eq "FAIL"} {
  puts "hand-off check FAILED: $run"
  exit 1
}
