set level $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SDC)

foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_SPEF) $::env(HANDOFF_DB) $::env(HANDOFF_SOURCE_SDC)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}

# final layout at one corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets are resolved against the routed tree. The sign-off procedure takes the
# register nearest the mean clock arrival at the corner that is loaded, which need not be the
# same register at every corner, so each corner gets its own SDC from a session with that
# corner alone, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]

set written $out.written
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written

# continued lines joined, comments dropped
set commands {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend commands [regsub -all {\s+} $line " "]
}

# The writer folds equal cell and net derates into one line without a type. Timers differ on what
# such a line covers, so each type gets its own line again. The library in set_driving_cell is
# dropped, so that a timer finds the cell in whatever library of the corner it has loaded. Bare
# clock names and Tcl lists of single ports become plain object queries.
set fixed {}
foreach command $commands {
  if {[regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $command -> side factor]} {
    lappend fixed "set_timing_derate $side -cell_delay $factor" "set_timing_derate $side -net_delay $factor"
    continue
  }
  if {[string match "set_driving_cell *" $command]} {
    regsub { -library \S+} $command {} command
  }
  regsub {^(set_clock_uncertainty .*) ([A-Za-z_]\w*)$} $command {\1 [get_clocks {\2}]} command
  while {[regexp -indices {\[list (\[get_(ports|clocks|pins) \{[^\}]*\}\] ?)+\]} $command range]} {
    set query [string range $command {*}$range]
    regexp {get_(ports|clocks|pins)} $query -> kind
    set names [lmap {all name} [regexp -all -inline {\{([^\}]*)\}} $query] { set name }]
    if {[llength [regexp -all -inline {get_[a-z]+} $query]] != [llength [regexp -all -inline "get_$kind" $query]]} {
      break
    }
    set command [string replace $command {*}$range "\[get_$kind {[join $names]}\]"]
  }
  lappend fixed $command
}

# what the source SDC sets and the written one must hold
# Exceptions are written in the project's SDC itself, so they are required only where its
# text has them. The slice's capture SDC has one clock and a clocked reset, and none.
set stream [open $::env(HANDOFF_SOURCE_SDC)]
set source [read $stream]
close $stream
set lost {}
foreach {pattern what} {
  {^create_clock }                          "clocks"
  {^set_propagated_clock }                  "propagated clocks"
  {^set_clock_uncertainty -setup }          "setup uncertainty"
  {^set_clock_uncertainty -hold }           "hold uncertainty"
  {^set_timing_derate -early -cell_delay }  "early cell derate"
  {^set_timing_derate -late -cell_delay }   "late cell derate"
  {^set_timing_derate -early -net_delay }   "early net derate"
  {^set_timing_derate -late -net_delay }    "late net derate"
  {^set_case_analysis }                     "case analysis"
  {^set_input_delay }                       "input delays"
  {^set_output_delay }                      "output delays"
  {^set_max_delay -ignore_clock_latency }   "bounds on crossings and resets"
  {^set_false_path -hold }                  "hold exceptions"
  {^set_driving_cell }                      "driving cells"
  {^set_load }                              "loads"
} {
  if {$what eq "bounds on crossings and resets" && ![regexp -line {^\s*set_max_delay } $source]} continue
  if {$what eq "hold exceptions" && ![regexp -line {^\s*set_false_path -hold } $source]} continue
  if {[lsearch -regexp $fixed $pattern] < 0} {
    lappend lost $what
  }
}
if {[llength $lost]} {
  error "$level $mode $corner: the written SDC has no [join $lost {, }]"
}

set stream [open $out w]
puts $stream "set_units -time ns -capacitance pF"
puts $stream [join $fixed \n]
close $stream
puts "$level $mode $corner: [llength $fixed] constraints written to $out"
