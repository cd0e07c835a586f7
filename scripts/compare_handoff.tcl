package require json

set tolerance $::env(HANDOFF_TOLERANCE)
set handoff $::env(HANDOFF_DIR)
set signoff_modes $::env(HANDOFF_SIGNOFF_MODES)
set signoff_corners $::env(HANDOFF_SIGNOFF_CORNERS)
set roles {setup output_setup recovery hold output_hold removal}
set problems {}
set details {}
set order {}
array set figures {}

# results of the runs
foreach path $::env(HANDOFF_RUNS) {
  set run [file rootname [file tail $path]]
  if {![file readable $path]} {
    lappend problems "$run: no result"
    continue
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set pattern {^(\S+) (\S+) (\S+) (handoff|project) (.*) not_found (\d+) findings (\d+) (PASS|FAIL)$}
  if {![regexp $pattern [lindex $lines 0] -> level mode corner source slacks missing findings status]
      || [dict keys $slacks] ne $roles} {
    lappend problems "$run: result not understood: [lindex $lines 0]"
    continue
  }
  set figures($level,$mode,$corner,$source) $slacks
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

# Sign-off's report must be of the layout handed off: its DEF, its GDS where the run read it
# (a run of the slack check alone reads no GDS), and any view of the hand-off that sign-off
# read, such as the slice's Liberty at the top.
proc digest {file} {
  lindex [exec sha256sum $file] 0
}
set owners {}
foreach level $::env(HANDOFF_LEVELS) {
  set folder($level) build/$level
  if {[info exists ::env(HANDOFF_BUILD_$level)]} {
    set folder($level) $::env(HANDOFF_BUILD_$level)
  }
  dict set owners [file tail $folder($level)] $level
}
foreach level $::env(HANDOFF_LEVELS) {
  set path $::env(HANDOFF_REPORT_$level)
  if {[catch {
    set stream [open $path]
    set report($level) [json::json2dict [read $stream]]
    close $stream
    set items($level) {}
    foreach item [dict get $report($level) checks slack items] {
      dict set items($level) [dict get $item name] [dict get $item text]
    }
  } error]} {
    lappend problems "$level: sign-off report $path can't be used: $error"
    unset -nocomplain report($level) items($level)
    continue
  }
  set inputs [dict get $report($level) inputs]
  if {![dict exists $inputs $folder($level)/final.def]} {
    lappend problems "$level: $path records no $folder($level)/final.def"
  }
  dict for {recorded sum} $inputs {
    if {[regexp "^$folder($level)/final\\.(def|gds)\$" $recorded -> kind]} {
      set copy $level/$level.$kind
    } elseif {![regexp {^build/(\w+)/views/(.+)$} $recorded -> owner name] || ![dict exists $owners $owner]
        || ![file exists $handoff/[dict get $owners $owner]/$name]} {
      continue
    } else {
      set copy [dict get $owners $owner]/$name
    }
    if {$sum ne [digest $handoff/$copy]} {
      lappend problems "$level: $copy is not the $recorded that $path was made from"
    }
  }
}

# Worst slack of each kind against sign-off's item of the same name, and against the project's
# SDC in the same timer. A kind that only one side has fails.
proc compare {what ours theirs} {
  global tolerance
  set gaps {}
  foreach role $::roles {
    set mine [dict get $ours $role]
    set other [dict get $theirs $role]
    if {$mine eq "none" && $other eq "none"} {
      lappend gaps {}
    } elseif {$mine eq "none" || $other eq "none"} {
      lappend gaps "?"
      lappend ::problems "$what: $role is [expr {$mine eq {none} ? {missing} : $mine}] with the hand-off, [expr {$other eq {none} ? {missing} : $other}] in the reference"
    } else {
      set gap [expr {$mine - $other}]
      lappend gaps [format %+.3f $gap]
      if {abs($gap) > $tolerance} {
        lappend ::problems "$what: $role differs by [format %+.4f $gap] ns, more than $tolerance ns"
      }
    }
  }
  return $gaps
}

set rows {}
foreach key $order {
  lassign [split $key ,] level mode corner
  set ours $figures($level,$mode,$corner,handoff)
  lappend rows [list $level $mode $corner handoff {*}[lmap role $roles {dict get $ours $role}]]
  if {[info exists figures($level,$mode,$corner,project)]} {
    set theirs $figures($level,$mode,$corner,project)
    lappend rows [list "" "" "" project {*}[lmap role $roles {dict get $theirs $role}]]
    lappend rows [list "" "" "" difference {*}[compare "$level $mode $corner against the project's SDC" $ours $theirs]]
  } else {
    lappend problems "$level $mode $corner: no run with the project's SDC"
  }
  if {$mode ni $signoff_modes || ![info exists report($level)]} continue
  set theirs {}
  foreach role $roles {
    set name $role/$mode/[dict get $signoff_corners $corner]
    if {[dict exists $items($level) $name]} {
      dict set theirs $role [format %.4f [lindex [dict get $items($level) $name] 0]]
    } else {
      dict set theirs $role none
    }
  }
  lappend rows [list "" "" "" sign-off {*}[lmap role $roles {dict get $theirs $role}]]
  lappend rows [list "" "" "" difference {*}[compare "$level $mode $corner against sign-off" $ours $theirs]]
}

puts "worst slack in ns, hand-off against sign-off's report and against the project's SDC"
set format "%-14s %-8s %-5s %-10s %9s %9s %9s %9s %9s %9s"
puts [format $format level mode corner source {*}$roles]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
foreach level $::env(HANDOFF_LEVELS) {
  puts "$level: sign-off report $::env(HANDOFF_REPORT_$level)"
}
puts ""
puts [join $details \n]
puts ""
if {[llength $problems]} {
  puts "hand-off check FAILED:\n  [join $problems "\n  "]"
  exit 1
}
puts "hand-off check passed: [llength $::env(HANDOFF_RUNS)] runs, slack within $tolerance ns of sign-off and of the project's SDC"
