set spare_cells $::env(SPARE_CELLS)
set tie_fanout $::env(SPARE_TIE_FANOUT)
set reach $::env(SPARE_REACH)
set sample_step 10.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return 1 }
  }
  return 0
}

# what rows may not hold: macros, slices, placement blockages and fences
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [box_um [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keep_out [box_um [$blockage getBBox]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [box_um $box]
  }
}

# standard-cell area, sampled along the middle of every row
set samples {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] lx ly ux uy
  set y [expr {($ly + $uy) / 2.0}]
  for {set x [expr {$lx + $sample_step / 2.0}]} {$x < $ux} {set x [expr {$x + $sample_step}]} {
    if {![inside $x $y $keep_out]} {
      lappend samples [list $x $y $ly [$row getOrient]]
    }
  }
}
if {[llength $samples] == 0} {
  utl::error FLW 951 "spares: no free row area found"
}

# group sites: a lattice over the core, each point moved to the nearest free sample
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set sites {}
for {set lattice_y [expr {$core_ly + $pitch_y / 2.0}]} {$lattice_y < $core_uy} {set lattice_y [expr {$lattice_y + $pitch_y}]} {
  for {set lattice_x [expr {$core_lx + $pitch_x / 2.0}]} {$lattice_x < $core_ux} {set lattice_x [expr {$lattice_x + $pitch_x}]} {
    set best ""
    set best_distance $reach
    foreach sample $samples {
      set distance [expr {hypot([lindex $sample 0] - $lattice_x, [lindex $sample 1] - $lattice_y)}]
      if {$distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    if {$best ne "" && [lsearch -exact $sites $best] < 0} { lappend sites $best }
  }
}

# Macros and fences cut the lattice, and can leave a corner out of reach. Beside the
# first sample still out, a group goes on the sample that brings the most others
# within reach. The planned reach leaves room for the group's length and legalization.
proc uncovered {samples sites limit} {
  set found {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach site $sites {
      if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} { lappend found $sample }
  }
  return $found
}

set plan_reach [expr {$reach - $::env(SPARE_MARGIN)}]
set lattice_sites [llength $sites]
while {[llength [set open [uncovered $samples $sites $plan_reach]]] > 0} {
  set best ""
  set best_count 0
  lassign [lindex $open 0] open_x open_y
  foreach sample $samples {
    lassign $sample x y
    if {hypot($x - $open_x, $y - $open_y) > $plan_reach} continue
    set count 0
    foreach other $open {
      if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) <= $plan_reach} { incr count }
    }
    if {$count > $best_count} {
      set best $sample
      set best_count $count
    }
  }
  lappend sites $best
}
puts "spares: $lattice_sites groups on the lattice, [expr {[llength $sites] - $lattice_sites}] added for reach"

# groups: the cells side by side in one row
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set flop_cells $::env(SPARE_FLOPS)
set clock_pin $::env(SPARE_CLOCK_PIN)
set high_pins $::env(SPARE_TIE_HIGH)
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

set low_count 0
set high_count 0
set group_width 0.0
foreach cell [concat $spare_cells $flop_cells] {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 952 "spares: no master $cell"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    if {$cell in $flop_cells && $pin eq $clock_pin} continue
    if {$pin in $high_pins} { incr high_count } else { incr low_count }
  }
  set group_width [expr {$group_width + [microns [$master getWidth]]}]
}

# Liberty allows a tie output a fanout of 8, kept below that with room to spare
set low_ties [expr {($low_count + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_count + $tie_fanout - 1) / $tie_fanout}]
set group_width [expr {$group_width + $low_ties * [microns [$tie_low getWidth]] + $high_ties * [microns [$tie_high getWidth]]}]

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set created [dict create]
set groups {}
set index 0
foreach site $sites {
  lassign $site site_x site_y row_y orient
  set group [format "spare_g%02d" $index]
  set x [expr {$site_x - $group_width / 2.0}]
  set low {}
  set high {}
  set members {}
  set flops {}
  foreach cell [concat $spare_cells $flop_cells] {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master "${group}_[string map {sg13g2_ {}} $cell]"]
    place_at $inst $x $row_y $orient
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$cell in $flop_cells && $pin eq $clock_pin} {
        $iterm connect $clock_net
      } elseif {$pin in $high_pins} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
    if {$cell in $flop_cells} { lappend flops $inst } else { lappend members $inst }
    dict incr created $cell
    set x [expr {$x + [microns [$master getWidth]]}]
  }

  foreach master [list $tie_low $tie_high] pins [list $low $high] suffix {lo hi} {
    for {set start 0} {$start < [llength $pins]} {incr start $tie_fanout} {
      set tie_index [expr {$start / $tie_fanout}]
      set inst [odb::dbInst_create $block $master "${group}_tie${suffix}_$tie_index"]
      set net [odb::dbNet_create $block "${group}_tie${suffix}_${tie_index}_net"]
      [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
      foreach iterm [lrange $pins $start [expr {$start + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      place_at $inst $x $row_y $orient
      $net setDoNotTouch 1
      lappend members $inst
      dict incr created [$master getName]
      set x [expr {$x + [microns [$master getWidth]]}]
    }
  }

  # Set last, because a dont_touch instance refuses new connections. The flops
  # stay free, because the tree builder stops at a dont_touch register.
  foreach inst $members { $inst setDoNotTouch 1 }
  lappend groups [concat $members $flops]
  incr index
}
global_connect

# The legalizer pushes new cells out of soft blockages, which keep logic out of
# the top's channels. They are lifted while the spares are legalized and put back
# after, and a spare inside one is set FIRM, so that later legalizations leave it.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
foreach soft $soft_boxes {
  lassign $soft lx ly ux uy density
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  $blockage setSoft
  $blockage setMaxDensity $density
}
set firm 0
foreach members $groups {
  foreach inst $members {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {[inside [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}] \
        [lmap soft $soft_boxes { lmap value [lrange $soft 0 3] { microns $value } }]]} {
      $inst setPlacementStatus FIRM
      incr firm
    }
  }
}
check_placement -verbose

# reach: the farthest sample of the standard-cell area from a group's centre
set centres {}
foreach members $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [box_um [$inst getBBox]]
    set sum_x [expr {$sum_x + ([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set sum_y [expr {$sum_y + ([lindex $box 1] + [lindex $box 3]) / 2.0}]
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set farthest 0.0
set farthest_at {}
foreach sample $samples {
  lassign $sample x y
  set nearest 1e30
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_at [list $x $y]
  }
}

set area 0.0
foreach members $groups {
  foreach inst $members {
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
foreach cell [lsort [dict keys $created]] {
  puts [format "spares: %-16s %4d" $cell [dict get $created $cell]]
}
puts "spares: $firm cells FIRM in [llength $soft_boxes] soft blockages"
puts [format "spares: %d groups, %d cells, %.1f um2, farthest point %.1f um from a group at (%.1f, %.1f)" \
  [llength $groups] [tcl::mathop::+ {*}[dict values $created]] $area $farthest {*}$farthest_at]
if {$farthest > $reach} {
  utl::error FLW 953 "spares: a point of the standard-cell area lies [format %.1f $farthest] um from the nearest group, over $reach um"
}
