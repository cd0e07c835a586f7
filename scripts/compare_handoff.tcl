set tolerance $::env(HANDOFF_TOLERANCE)
set problems {}
set details {}
set order {}
array set figures {}

foreach path $::env(HANDOFF_RUNS) {
  set run [file rootname [file tail $path]]
  if {![file readable $path]} {
    lappend problems "$run: no result"
    continue
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set pattern {^(\S+) (\S+) (\S+) (handoff|project) setup (\S+) hold (\S+) not_found (\d+) findings (\d+) (PASS|FAIL)$}
  if {![regexp $pattern [lindex $lines 0] -> level mode corner source setup hold missing findings status]} {
    lappend problems "$run: result not understood: [lindex $lines 0]"
    continue
  }
  set figures($level,$mode,$corner,$source) [list $setup $hold]
  if {$source eq "handoff"} {
    lappend order $level,$mode,$corner
    lappend details [format "%-34s %s, %d not found, %d check_setup findings" $run $status $missing $findings]
    foreach line [lrange $lines 1 end] {
      lappend details "  [string trim $line]"
    }
    if {$status ne "PASS"} {
      set reasons [lsearch -all -inline -not [lmap line [lrange $lines 1 end] {string trim $line}] "note:*"]
      lappend problems "$run: [lindex $reasons 0]"
    }
  }
}

# worst slack with the hand-off SDC against the project's SDC, same netlist and SPEF
set rows {}
lappend rows [format "%-14s %-6s %-5s %9s %9s %7s   %9s %9s %7s" level mode corner "setup" "project" "diff" "hold" "project" "diff"]
foreach key $order {
  lassign [split $key ,] level mode corner
  if {![info exists figures($level,$mode,$corner,project)]} continue
  lassign $figures($level,$mode,$corner,handoff) setup hold
  lassign $figures($level,$mode,$corner,project) project_setup project_hold
  set setup_gap [expr {$setup - $project_setup}]
  set hold_gap [expr {$hold - $project_hold}]
  lappend rows [format "%-14s %-6s %-5s %9.3f %9.3f %+7.3f   %9.3f %9.3f %+7.3f" \
    $level $mode $corner $setup $project_setup $setup_gap $hold $project_hold $hold_gap]
  if {abs($setup_gap) > $tolerance || abs($hold_gap) > $tolerance} {
    lappend problems "$level $mode $corner: slack differs from the project's SDC by more than $tolerance ns"
  }
}

puts "worst slack in ns, hand-off SDC against the project's SDC"
puts [join $rows \n]
puts ""
puts [join $details \n]
puts ""
if {[llength $problems]} {
  puts "hand-off check FAILED:\n  [join $problems "\n  "]"
  exit 1
}
puts "hand-off check passed: [llength $::env(HANDOFF_RUNS)] runs, slack within $tolerance ns of the project's SDC"
