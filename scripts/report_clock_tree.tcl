# REPORT_DB=6_final.odb REPORT_SPEF=6_final.spef REPORT_SDC=constraints/lut_slice.sdc REPORT_LIBS="..." \
#   openroad -exit -no_init scripts/report_clock_tree.tcl
# cells on each clock path from the clk port, and latency at the register and macro clock pins
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# cells from the port to each sink, gates and buffers alike
set block [ord::get_db_block]
set depth_of [dict create]
set tree_cells 0
set gate_of [dict create]
set front [list [[$block findBTerm clk] getNet] 0 {}]
while {[llength $front]} {
  set next {}
  foreach {net depth gate} $front {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      set output ""
      if {![$master isBlock] && ![$master isSequential] || [string match *gcp* [$master getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
          }
        }
      }
      if {$output ne ""} {
        if {[string match *gcp* [$master getName]]} {
          set gate [$inst getName]
        }
        lappend next $output [expr {$depth + 1}] $gate
        incr tree_cells
      } else {
        dict set depth_of "[$inst getName]/[[$load getMTerm] getName]" $depth
        dict set gate_of "[$inst getName]/[[$load getMTerm] getName]" $gate
      }
    }
  }
  set front $next
}

proc summary {label pins} {
  global depth_of
  set arrivals {}
  set depths {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend arrivals [get_property $pin arrival_max_rise]
    if {[dict exists $depth_of $name]} {
      lappend depths [dict get $depth_of $name]
    }
  }
  if {![llength $arrivals] || [llength $depths] != [llength $arrivals]} {
    error "$label: [llength $arrivals] pins, [llength $depths] traced from the clk port"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set histogram [dict create]
  foreach depth [lsort -integer $depths] {
    dict incr histogram $depth
  }
  puts [format "%-9s %5d pins  cells %s  latency %.3f to %.3f ns, mean %.3f, spread %.3f" $label [llength $arrivals] \
    $histogram [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

set registers {}
set macros {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
summary registers $registers
summary macros $macros

# macro clock advance behind each gate: its macros against the mean of its registers
proc pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach gate [lsort -unique [lmap pin $macros {dict get $gate_of [pin_name $pin]}]] {
  set behind [lmap pin $registers {expr {[dict get $gate_of [pin_name $pin]] eq $gate ? [get_property $pin arrival_max_rise] : [continue]}}]
  set ahead [lmap pin $macros {expr {[dict get $gate_of [pin_name $pin]] eq $gate ? [get_property $pin arrival_max_rise] : [continue]}}]
  set register_mean [expr {[tcl::mathop::+ {*}$behind] / [llength $behind]}]
  set macro_mean [expr {[tcl::mathop::+ {*}$ahead] / [llength $ahead]}]
  puts [format "advance  %s: %d macros %.3f ns before the mean of %d registers" $gate [llength $ahead] \
    [expr {$register_mean - $macro_mean}] [llength $behind]]
}
puts "tree     $tree_cells buffers, inverters and gates"
