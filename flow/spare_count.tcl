read_db $::env(DATABASE)
set block [ord::get_db_block]

# spares by master, gates still dont_touch, every input on a spare tie net but a flop's clock
set clock_pin $::env(SPARE_CLOCK_PIN)
set counts [dict create]
set faults 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set flop [$master isSequential]
  if {!$flop && ![$inst isDoNotTouch]} {
    puts "spare count: [$inst getName] is not dont_touch"
    incr faults
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$flop && [[$iterm getMTerm] getName] eq $clock_pin} {
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        puts "spare count: [$inst getName]/$clock_pin is not on a clock net"
        incr faults
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
      puts "spare count: [$inst getName]/[[$iterm getMTerm] getName] is not on a spare tie net"
      incr faults
    }
  }
}
foreach master [lsort [dict keys $counts]] {
  puts [format "spare count: %-16s %4d" $master [dict get $counts $master]]
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "spare count: $total cells in [file tail $::env(DATABASE)]"
if {$total == 0 || $faults > 0} {
  exit 1
}
