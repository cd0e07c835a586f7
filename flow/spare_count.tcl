read_db $::env(DATABASE)
set block [ord::get_db_block]

# spares by master, each still dont_touch with every input on a spare tie net
set counts [dict create]
set faults 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict incr counts [[$inst getMaster] getName]
  if {![$inst isDoNotTouch]} {
    puts "spare count: [$inst getName] is not dont_touch"
    incr faults
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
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
