read_db $::env(DATABASE)
set block [ord::get_db_block]
set expected [lsort [concat $::env(SPARE_CELLS) $::env(SPARE_FLOPS)]]
set clock_pin $::env(SPARE_CLOCK_PIN)

# spares by master and by group, gates dont_touch, every input on a spare tie net but a flop's clock
set counts [dict create]
set groups [dict create]
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set flop [$master isSequential]
  if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    puts "spare count: $name belongs to no group"
    incr faults
  } elseif {![string match sg13g2_tie* [$master getName]]} {
    dict lappend groups $group [$master getName]
  }
  if {!$flop && ![$inst isDoNotTouch]} {
    puts "spare count: $name is not dont_touch"
    incr faults
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$flop && [[$iterm getMTerm] getName] eq $clock_pin} {
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        puts "spare count: $name/$clock_pin is not on a clock net"
        incr faults
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
      puts "spare count: $name/[[$iterm getMTerm] getName] is not on a spare tie net"
      incr faults
    }
  }
}

# a removed or resized spare changes its group's set of masters
dict for {group masters} $groups {
  if {[lsort $masters] ne $expected} {
    puts "spare count: $group holds [lsort $masters]"
    incr faults
  }
}

foreach master [lsort [dict keys $counts]] {
  puts [format "spare count: %-16s %4d" $master [dict get $counts $master]]
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "spare count: [dict size $groups] groups, $total cells in [file tail $::env(DATABASE)], $faults faults"
if {[dict size $groups] == 0 || $faults > 0} {
  exit 1
}
