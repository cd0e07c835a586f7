foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin $::env(SPARE_CLOCK_PIN)
set high_pins $::env(SPARE_TIE_HIGH)
set flop_cells $::env(SPARE_FLOPS)
set faults 0

proc fault {text} {
  puts "spare check: $text"
  incr ::faults
}

proc on_tie {net} {
  expr {$net ne "NULL" && [string match spare_g*_tie* [$net getName]]}
}

# a group as flow/spares.tcl builds it: the logic cells, then ties of the fanout limit
set logic_cells [concat $::env(SPARE_CELLS) $flop_cells]
set low_count 0
set high_count 0
foreach cell $logic_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fault "no master $cell in the LEFs"
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    if {$cell in $flop_cells && $pin eq $clock_pin} continue
    if {$pin in $high_pins} { incr high_count } else { incr low_count }
  }
}
set fanout $::env(SPARE_TIE_FANOUT)
set expected [lsort [concat $logic_cells \
  [lrepeat [expr {($low_count + $fanout - 1) / $fanout}] sg13g2_tielo] \
  [lrepeat [expr {($high_count + $fanout - 1) / $fanout}] sg13g2_tiehi]]]

# spares that an ECO used, none unless SPARE_USED lists them
set used [dict create]
set lines {}
if {[info exists ::env(SPARE_USED)]} {
  if {[catch {open $::env(SPARE_USED)} stream]} {
    fault "can't read $::env(SPARE_USED)"
  } else {
    set lines [split [read $stream] \n]
    close $stream
  }
}
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set where "[file tail $::env(SPARE_USED)] line $number"
  if {[llength $line] < 6} {
    fault "$where has [llength $line] fields, not name, master, x, y, distance and nets"
    continue
  }
  lassign $line name master_name x y distance
  set nets [lrange $line 5 end]
  if {![regexp {^spare_g[0-9]+_} $name]} {
    fault "$where: $name is not a spare"
    continue
  }
  if {[dict exists $used $name]} {
    fault "$where: $name is listed twice"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$where: $name is not in [file tail $::env(SPARE_DEF)]"
    continue
  }
  dict set used $name 1
  set master [[$inst getMaster] getName]
  if {$master ne $master_name} {
    fault "$where: $name is $master, not $master_name"
  }
  if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $distance] || $distance < 0} {
    fault "$where: place ($x, $y) or distance $distance is not a number"
  } else {
    set box [$inst getBBox]
    set slack [expr {0.01 * $dbu}]
    if {$x * $dbu < [$box xMin] - $slack || $x * $dbu > [$box xMax] + $slack
        || $y * $dbu < [$box yMin] - $slack || $y * $dbu > [$box yMax] + $slack} {
      fault "$where: ($x, $y) lies outside $name"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "$name/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[on_tie $net]} {
      fault "$name/[[$iterm getMTerm] getName] is still on [$net getName]"
    }
  }
  set joined [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? [continue] : [$net getName]}
  }]
  foreach net_name $nets {
    if {[$block findNet $net_name] eq "NULL"} {
      fault "$where: no net $net_name"
    } elseif {$net_name ni $joined} {
      fault "$where: $name does not join $net_name"
    }
  }
}

# every group complete, and every spare that no ECO used tied as placed
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g[0-9]+)_} $name -> group]} continue
  set master [$inst getMaster]
  dict lappend groups $group [$master getName]
  if {[dict exists $used $name]} continue

  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${name}_net"} {
        fault "$name drives [expr {$net eq {NULL} ? {nothing} : [$net getName]}], not ${name}_net"
      }
    }
    continue
  }

  set flop [expr {[$master getName] in $flop_cells}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$flop && $pin eq $clock_pin} {
      if {$net eq "NULL"} {
        fault "$name/$pin is unconnected"
      }
      continue
    }
    set tie [expr {$pin in $high_pins ? "tiehi" : "tielo"}]
    if {$net eq "NULL" || ![regexp "^${group}_${tie}_\[0-9\]+_net\$" [$net getName]]} {
      fault "$name/$pin is on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not a $tie net of $group"
    }
  }
}

dict for {group masters} $groups {
  if {[lsort $masters] ne $expected} {
    fault "$group holds [lsort $masters]"
  }
}

puts "spare check: [dict size $groups] groups, [dict size $used] spares used, $faults faults in [file tail $::env(SPARE_DEF)]"
if {[dict size $groups] == 0 || $faults > 0} {
  exit 1
}
