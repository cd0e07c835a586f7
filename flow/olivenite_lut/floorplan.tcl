set north_strip_least 36.0
set east_strip 80.0
set channel 20.0
set slice_halo 4.0
set table_halo 10.0
set table_master RM_IHPSG13_1P_64x64_c2_bm_bist

# macros land on the Metal2 and Metal3 tracks, so that their pins do too
set track_x 0.48
set track_y 0.42

# registers at the slice edges are fenced at this density, and no thinner than the depth
set fence_density 0.5
set fence_depth 8.0
set reset_fence_width 40.32

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc snap {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $pitch}]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc rect_of {block box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $block $value }]
}

proc box_of {block object} {
  return [rect_of $block [$object getBBox]]
}

# the cell that drives a pin, through buffers and inverters
proc driver_of {iterm} {
  for {set step 0} {$step < 4} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} { return $inst }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { set iterm $other }
    }
  }
  return ""
}

# the registers that a pin loads, through at most two gates
proc registers_loaded {iterm registers {depth 2}} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return $found }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[dict exists $registers [$inst getName]]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_loaded $output $registers [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc make_fence {block name box members} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach member $members { $group addInst $member }
  lassign $box lx ly ux uy
  puts [format "floorplan: %s holds %d cells in %.2f x %.2f um" $name [llength $members] \
    [expr {$ux - $lx}] [expr {$uy - $ly}]]
}

set block [ord::get_db_block]
lassign [rect_of $block [$block getCoreArea]] core_lx core_ly core_ux core_uy

# slices, u_slice0 north to u_slice3 south
set slices [instances_of $block lut_slice]
if {[llength $slices] != 4} {
  error "floorplan: 4 lut_slice instances expected, [llength $slices] found"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns $block [$slice_master getWidth]]
set slice_height [microns $block [$slice_master getHeight]]
set west_strip [expr {$core_ux - $core_lx - $slice_width - $east_strip}]
set slice_lx [snap [expr {$core_lx + $west_strip}] $track_x down]
set slice_ux [expr {$slice_lx + $slice_width}]

set slice_ly [snap $core_ly $track_y up]
foreach slice [lreverse $slices] {
  place_macro -macro_name [$slice getName] -location [list $slice_lx $slice_ly] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set slice_ly [snap [expr {$slice_ly + $slice_height + $channel}] $track_y up]
}

set slice_top [lindex [box_of $block [lindex $slices 0]] 3]
if {$core_uy - $slice_top < $north_strip_least} {
  error "floorplan: north strip of [format %.2f [expr {$core_uy - $slice_top}]] um, under $north_strip_least um"
}
puts [format "floorplan: west strip %.2f um, east strip %.2f um, north strip %.2f um" \
  [expr {$slice_lx - $core_lx}] [expr {$core_ux - $slice_ux}] [expr {$core_uy - $slice_top}]]

# table macros stacked from the north end of the west strip, pins facing east
# register reads and the rebuild parameters take words of both tables in one cycle, right after
# the 5.2 ns read of the slow corner, so the two sit together
set tables [instances_of $block $table_master]
if {[llength $tables] != 2} {
  error "floorplan: 2 $table_master instances expected, [llength $tables] found"
}
set table_length [microns $block [[[lindex $tables 0] getMaster] getWidth]]
set table_lx [snap $core_lx $track_x up]
set table_top $core_uy
foreach table $tables {
  set table_ly [snap [expr {$table_top - $table_length}] $track_y down]
  place_macro -macro_name [$table getName] -location [list $table_lx $table_ly] -orientation R90 -exact
  $table setPlacementStatus FIRM
  set table_top [expr {$table_ly - $table_halo}]
}

# halos
foreach table $tables {
  lassign [box_of $block $table] lx ly ux uy
  create_blockage -region [list $lx [expr {max($ly - $table_halo, $core_ly)}] \
    [expr {$ux + $table_halo}] [expr {min($uy + $table_halo, $core_uy)}]]
}
foreach slice $slices {
  lassign [box_of $block $slice] lx ly ux uy
  create_blockage -region [list [expr {$lx - $slice_halo}] $ly $lx $uy]
  create_blockage -region [list $ux $ly [expr {$ux + $slice_halo}] $uy]
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set row [lindex [$block getRows] 0]
set row_height [microns $block [[$row getSite] getHeight]]
set site_width [microns $block [[$row getSite] getWidth]]

# fences for the distribution registers (west edge) and product input registers (east edge)
# a register that serves more than one slice stays free
set fences {}
set owners {}
foreach slice $slices index {0 1 2 3} {
  lassign [box_of $block $slice] lx ly ux uy
  foreach side {west east} pattern {lkp_* prod_*} {
    set members {}
    set pin_low $uy
    set pin_high $ly
    foreach iterm [$slice getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]]} continue
      if {$side eq "west"} {
        set driver [driver_of $iterm]
        if {$driver ne "" && [dict exists $registers [$driver getName]]} { lappend members $driver }
      } else {
        lappend members {*}[registers_loaded $iterm $registers]
      }
      lassign [box_of $block $iterm] pin_lx pin_ly pin_ux pin_uy
      set pin_low [expr {min($pin_low, $pin_ly)}]
      set pin_high [expr {max($pin_high, $pin_uy)}]
    }
    set members [lsort -unique $members]
    foreach member $members { dict incr owners [$member getName] }
    lappend fences [list "fence_${side}_$index" $side $lx $ux $ly $uy $pin_low $pin_high $members]
  }
}

foreach fence $fences {
  lassign $fence name side lx ux ly uy pin_low pin_high members
  set members [lmap member $members {
    if {[dict get $owners [$member getName]] > 1} continue
    set member
  }]
  if {![llength $members]} {
    error "floorplan: $name has no register of its own"
  }

  set area 0.0
  set widest 0.0
  foreach member $members {
    set master [$member getMaster]
    set width [microns $block [$master getWidth]]
    set area [expr {$area + $width * [microns $block [$master getHeight]]}]
    set widest [expr {max($widest, $width)}]
  }
  set low [expr {[snap [expr {max($pin_low - $channel / 2, $ly) - $core_ly}] $row_height up] + $core_ly}]
  set high [expr {[snap [expr {min($pin_high + $channel / 2, $uy) - $core_ly}] $row_height down] + $core_ly}]
  set per_row [expr {int(ceil([llength $members] / floor(($high - $low) / $row_height)))}]
  set depth [expr {max($fence_depth, ($per_row + 1) * $widest, $area / $fence_density / ($high - $low))}]
  if {$side eq "west"} {
    set outer [snap [expr {$lx - $slice_halo - $depth - $core_lx}] $site_width down]
    set inner [snap [expr {$lx - $slice_halo - $core_lx}] $site_width down]
    set box [list [expr {$outer + $core_lx}] $low [expr {$inner + $core_lx}] $high]
  } else {
    set inner [snap [expr {$ux + $slice_halo - $core_lx}] $site_width up]
    set outer [snap [expr {$ux + $slice_halo + $depth - $core_lx}] $site_width up]
    set box [list [expr {$inner + $core_lx}] $low [expr {$outer + $core_lx}] $high]
  }
  make_fence $block $name $box $members
}

# core reset synchronizer in the middle channel
# the core reset reaches registers all over the die. Driven from the west edge, the buffers that repair
# strings along it took more than the period to the east strip, so its source sits in the middle.
set source [driver_of [[lindex $slices 0] findITerm rst_n]]
if {$source eq ""} {
  error "floorplan: no driver found for the rst_n pins of the slices"
}
set members [list $source]
foreach input [$source getITerms] {
  if {![$input isInputSignal]} continue
  set stage [driver_of $input]
  while {$stage ne "" && [dict exists $registers [$stage getName]] && $stage ni $members} {
    lappend members $stage
    set next ""
    foreach stage_input [$stage getITerms] {
      if {![$stage_input isInputSignal]} continue
      set candidate [driver_of $stage_input]
      if {$candidate ne "" && [dict exists $registers [$candidate getName]]} { set next $candidate }
    }
    set stage $next
  }
}
set middle [expr {[llength $slices] / 2}]
set channel_top [lindex [box_of $block [lindex $slices [expr {$middle - 1}]]] 1]
set channel_bottom [lindex [box_of $block [lindex $slices $middle]] 3]
set low [expr {[snap [expr {$channel_bottom - $core_ly}] $row_height up] + $core_ly}]
set high [expr {[snap [expr {$channel_top - $core_ly}] $row_height down] + $core_ly}]
set middle_x [expr {[snap [expr {($slice_lx + $slice_ux) / 2 - $core_lx}] $site_width down] + $core_lx}]
set box [list [expr {$middle_x - $reset_fence_width / 2}] $low [expr {$middle_x + $reset_fence_width / 2}] $high]
make_fence $block fence_reset $box $members

# channels between slices take repair buffers only, beside the reset fence
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
  set top [lindex [box_of $block $upper] 1]
  set bottom [lindex [box_of $block $lower] 3]
  lassign $box fence_lx fence_ly fence_ux fence_uy
  if {$fence_ly < $top && $fence_uy > $bottom} {
    create_blockage -region [list $slice_lx $bottom $fence_lx $top] -soft
    create_blockage -region [list $fence_ux $bottom $slice_ux $top] -soft
  } else {
    create_blockage -region [list $slice_lx $bottom $slice_ux $top] -soft
  }
}
