set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port_buffer [$db findMaster sg13g2_buf_1]
set ::scan_nets 0

proc center_of {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

proc move_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Shortest open path from start to end through every unit: nearest neighbour, then 2-opt.
# A unit is {names place weight}.
proc order_units {units start end} {
  set left $units
  set path {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_length inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set length [distance $here [lindex $left $index 1]]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
    }
    set here [lindex $left $best 1]
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }

  set places [concat [list $start] [lmap unit $path { lindex $unit 1 }] [list $end]]
  set count [llength $path]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [lindex $places [expr {$i - 1}]]
        set after [lindex $places [expr {$j + 1}]]
        set gain [expr {[distance $before [lindex $places $i]] + [distance [lindex $places $j] $after]
          - [distance $before [lindex $places $j]] - [distance [lindex $places $i] $after]}]
        if {$gain > 1e-3} {
          set places [lreplace $places $i $j {*}[lreverse [lrange $places $i $j]]]
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

proc path_length {units start end} {
  set length 0.0
  set here $start
  foreach unit $units {
    set length [expr {$length + [distance $here [lindex $unit 1]]}]
    set here [lindex $unit 1]
  }
  expr {$length + [distance $here $end]}
}

# scan flops by clock, gated clocks with their root
set flops {}
foreach clock {clk reg_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[dict exists $flops $inst]} {
      utl::error FLW 931 "[$inst getName] is clocked by more than one clock"
    }
    dict set flops $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $flops $inst]} {
    utl::error FLW 932 "scan flop [$inst getName] has no clock"
  }
}

# A synchronizer's first stage is kept right before its second, so that no chain ends on it
# and its output feeds the second stage alone.
set partner [dict create]
dict for {inst clock} $flops {
  if {![string match {*.stage1$*} [$inst getName]]} continue
  set second ""
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [dict exists $flops [$load getInst]]} { set second [$load getInst] }
  }
  if {$second eq "" || [dict get $flops $second] ne $clock} {
    utl::error FLW 933 "no second stage found for [$inst getName]"
  }
  dict set partner $inst $second
}
set seconds [dict values $partner]
utl::info FLW 930 "[dict size $partner] synchronizers kept whole in their chains"

set units {clk {} reg_clk {}}
dict for {inst clock} $flops {
  if {$inst in $seconds} continue
  set members [list $inst]
  if {[dict exists $partner $inst]} { lappend members [dict get $partner $inst] }
  dict lappend units $clock [list $members [center_of [$inst getBBox] $dbu] [llength $members]]
}

# slices, north to south
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lut_slice"} { lappend slices [list [$inst getName] $inst] }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
if {[llength $slices] != 4} {
  utl::error FLW 934 "4 lut_slice instances expected, [llength $slices] found"
}
set slice_lx [expr {[[[lindex $slices 0] getBBox] xMin] / $dbu}]
set bounds {}
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
  lappend bounds [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2.0 / $dbu}]
}

proc band_of {y bounds} {
  set band 0
  foreach bound $bounds {
    if {$y >= $bound} break
    incr band
  }
  return $band
}

# clk segments
# Every register east of the west strip (east strip, channels and north strip) joins the odd chain
# of the band it lies in, so that each band is crossed once out and once back. The west strip is
# dealt out north to south to even up the chains.
set chains 8
set members [dict create]
set loads [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set members $chain {}
  dict set loads $chain 0
}
set west {}
foreach unit [dict get $units clk] {
  lassign [lindex $unit 1] x y
  if {$x < $slice_lx} {
    lappend west $unit
  } else {
    set chain [expr {2 * [band_of $y $bounds] + 1}]
    dict lappend members $chain $unit
    dict incr loads $chain [lindex $unit 2]
  }
}

set quota [dict create]
set remaining 0
foreach unit $west { incr remaining [lindex $unit 2] }
set filled $loads
while {$remaining > 0} {
  set lightest 0
  for {set chain 1} {$chain < $chains} {incr chain} {
    if {[dict get $filled $chain] < [dict get $filled $lightest]} { set lightest $chain }
  }
  dict incr filled $lightest
  dict incr quota $lightest
  incr remaining -1
}

set west [lsort -real -decreasing -index {1 1} $west]
set chain 0
set taken 0
foreach unit $west {
  while {$chain < $chains - 1 && (![dict exists $quota $chain] || $taken >= [dict get $quota $chain])} {
    incr chain
    set taken 0
  }
  dict lappend members $chain $unit
  incr taken [lindex $unit 2]
}

# ports and their nets
proc port_place {block name dbu} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 935 "no port $name"
  }
  center_of [$bterm getBBox] $dbu
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The chain starts behind a buffer at its input port. Each output port loses the tie cell that held
# it low and is driven through a buffer from the chain's end. The buffers are kept from repair, which
# otherwise removes some of them.
proc start_chain {block chain buffer dbu} {
  set name "scan_in\[$chain\]"
  set place [port_place $block $name $dbu]
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  set inst [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$inst findITerm A] connect [port_net $block $name]
  [$inst findITerm X] connect $net
  $inst setLocation {*}[lmap value $place { expr {round($value * [$block getDbUnitsPerMicron])} }]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

proc end_chain {block chain net buffer dbu} {
  set name "scan_out\[$chain\]"
  set port [port_net $block $name]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set place [port_place $block $name $dbu]
  set inst [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port
  $inst setLocation {*}[lmap value $place { expr {round($value * [$block getDbUnitsPerMicron])} }]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

proc thread {block units net} {
  foreach unit $units {
    foreach inst [lindex $unit 0] {
      move_input [$inst findITerm SCD] $net
      set net [output_net $block $inst Q]
    }
  }
  return $net
}

set record {}
lappend record "# generated by flow/olivenite_lut/scan_stitch.tcl after global placement"
lappend record "# per chain its ports, then in shift order its flops, named as in the netlist, and the slice chains it passes"

# chains 0 to 7: own registers, then two chains of one slice
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lindex $slices [expr {$chain / 2}]]
  set first [expr {2 * ($chain % 2)}]
  set second [expr {$first + 1}]
  set entry [center_of [[$slice findITerm "scan_in\[$first\]"] getBBox] $dbu]
  set start [port_place $block "scan_in\[$chain\]" $dbu]
  set path [order_units [dict get $members $chain] $start $entry]

  set net [start_chain $block $chain $port_buffer $dbu]
  set net [thread $block $path $net]
  move_input [$slice findITerm "scan_in\[$first\]"] $net
  set net [output_net $block $slice "scan_out\[$first\]"]
  move_input [$slice findITerm "scan_in\[$second\]"] $net
  set net [output_net $block $slice "scan_out\[$second\]"]
  end_chain $block $chain $net $port_buffer $dbu

  set count 0
  foreach unit $path { incr count [lindex $unit 2] }
  incr stitched $count
  utl::info FLW 936 [format "chain %d: %d flops, %.0f um to %s, then %s chains %d and %d" $chain $count \
    [path_length $path $start $entry] [$slice getName] [$slice getName] $first $second]
  lappend record "chain $chain scan_in\[$chain\] scan_out\[$chain\]  # clk"
  foreach unit $path {
    foreach inst [lindex $unit 0] { lappend record [string map {\\ {}} [$inst getName]] }
  }
  lappend record "[$slice getName] scan_in\[$first\] scan_out\[$first\]"
  lappend record "[$slice getName] scan_in\[$second\] scan_out\[$second\]"
}

# chain 8: the register port
set start [port_place $block "scan_in\[8\]" $dbu]
set finish [port_place $block "scan_out\[8\]" $dbu]
set path [order_units [dict get $units reg_clk] $start $finish]
set net [start_chain $block 8 $port_buffer $dbu]
set net [thread $block $path $net]
end_chain $block 8 $net $port_buffer $dbu
set count 0
foreach unit $path { incr count [lindex $unit 2] }
incr stitched $count
utl::info FLW 936 [format "chain 8: %d flops, %.0f um" $count [path_length $path $start $finish]]
lappend record "chain 8 scan_in\[8\] scan_out\[8\]  # reg_clk"
foreach unit $path {
  foreach inst [lindex $unit 0] { lappend record [string map {\\ {}} [$inst getName]] }
}

# tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
  set net [[$inst findITerm L_LO] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr removed
}
utl::info FLW 937 "$removed unused tie cells removed"

# every scan flop on exactly one chain
if {$stitched != [dict size $flops]} {
  utl::error FLW 938 "$stitched of [dict size $flops] scan flops are on a chain"
}
foreach inst [dict keys $flops] {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]])} {
    utl::error FLW 939 "[$inst getName] has no scan input"
  }
}

set stream [open $::env(SCAN_CHAINS) w]
puts $stream [join $record \n]
close $stream
