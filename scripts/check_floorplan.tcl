# CHECK_LEVEL=lut_slice [CHECK_DEF=placed.def] openroad -exit -no_init scripts/check_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]

# rules per level, judged in order
set levels {
  lut_slice {
    def build/lut_slice/orfs/results/ihp-sg13g2/lut_slice/base/3_place.def
    config flow/lut_slice/config.mk
    views {}
    rules {
      {top_layer TopMetal1}
      {supply_layer TopMetal1}
      {utilization 0.55 0.72}
      {macro_count RM_IHPSG13_1P_256x64_c2_bm_bist 6}
      {columns RM_IHPSG13_1P_256x64_c2_bm_bist {MX R0 MX} {100.0 2.0} 30.0 60.0}
      {keepout RM_IHPSG13_1P_256x64_c2_bm_bist 5.0}
      {pin_edges {prod_* east * west}}
    }
  }
  olivenite_lut {
    def build/olivenite_lut/orfs/results/ihp-sg13g2/olivenite_lut/base/3_place.def
    config flow/olivenite_lut/config.mk
    views {build/lut_slice/views/lut_slice.lef}
    rules {
      {die 10.0}
      {top_layer TopMetal2}
      {supply_layer TopMetal2}
      {utilization 0.85 0.95}
      {macro_count lut_slice 4}
      {macro_count RM_IHPSG13_1P_64x64_c2_bm_bist 2}
      {bands lut_slice R0 {20.0 20.42} {west 185.0 195.0 east 75.0 85.0 north 36.0 45.0}}
      {strip RM_IHPSG13_1P_64x64_c2_bm_bist R90 lut_slice west}
      {keepout RM_IHPSG13_1P_64x64_c2_bm_bist 10.0}
      {pin_edges {clk west rst_n west pix_in_* west pix_out_* east reg_* north scan_* south}}
      {pin_span scan_* lut_slice west}
    }
  }
}

set failures 0
proc judge {rule passed detail} {
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
  if {!$passed} { incr ::failures }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

# macros of one master, in hierarchy order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "lut_slice"}]
if {![dict exists $levels $level]} {
  judge level 0 "no rules for level $level"
  exit 1
}
set section [dict get $levels $level]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$root/[dict get $section def]"}]

# views
set lefs [list $kit/platform/lef/sg13g2_tech.lef $kit/platform/lef/sg13g2_stdcell.lef]
lappend lefs {*}[lsort [glob -nocomplain $kit/sram/lef/*.lef]]
foreach view [dict get $section views] { lappend lefs $root/$view }
foreach lef $lefs {
  if {![file readable $lef]} {
    judge views 0 "cannot read $lef"
    exit 1
  }
  read_lef $lef
}
if {![file readable $def]} {
  judge layout 0 "cannot read $def"
  exit 1
}
read_def $def
puts "layout $def, level $level"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

foreach rule [dict get $section rules] {
  set args [lassign $rule kind]
  switch $kind {
    top_layer {
      # the flow's settings, and any signal wire or pin already drawn
      lassign $args layer_name
      set limit [[$tech findLayer $layer_name] getRoutingLevel]
      set config $root/[dict get $section config]
      set setting ""
      if {[file readable $config]} {
        set stream [open $config]
        regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} [read $stream] -> setting
        close $stream
      }
      set configured [$tech findLayer $setting]
      if {$configured eq "NULL"} {
        judge top_layer 0 "no MAX_ROUTING_LAYER in $config"
        continue
      }
      set above 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $limit} { incr above }
          }
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
              if {[[$box getTechLayer] getRoutingLevel] > $limit} { incr above }
            }
          }
        }
      }
      judge top_layer [expr {[$configured getRoutingLevel] <= $limit && $above == 0}] \
        "MAX_ROUTING_LAYER $setting, limit $layer_name, $above signal shapes above it"
    }
    supply_layer {
      lassign $args layer_name
      set shapes 0
      set wrong 0
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            incr shapes
            if {[[$box getTechLayer] getName] ne $layer_name} { incr wrong }
          }
        }
      }
      judge supply_layer [expr {$shapes > 0 && $wrong == 0}] \
        "$shapes supply pin shapes, $wrong off $layer_name"
    }
    utilization {
      lassign $args low high
      set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
      set macro_area 0.0
      set cell_area 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
          set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
          set cell_area [expr {$cell_area + $area}]
        }
      }
      set used [expr {($macro_area + $cell_area) / $core_area}]
      judge utilization [expr {$core_area > 0 && $cell_area > 0 && $used >= $low && $used <= $high}] \
        [format "%.1f %% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), cells %.1f %% of the free core, expected %.0f to %.0f %%" \
          [expr {100 * $used}] $cell_area $macro_area $core_area \
          [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * $low}] [expr {100 * $high}]]
    }
    macro_count {
      lassign $args master count
      set found [llength [macros_of $master]]
      judge macro_count [expr {$found == $count}] "$found of $master, expected $count"
    }
    columns {
      # instances in hierarchy order fill the columns west to east, each bottom to top
      lassign $args master orients gaps top_channel column_gap
      set insts [macros_of $master]
      set per_column [llength $orients]
      if {![llength $insts] || [llength $insts] % $per_column} {
        judge columns 0 "[llength $insts] of $master do not fill columns of $per_column"
        continue
      }
      set problems {}
      set edges {}
      for {set first 0} {$first < [llength $insts]} {incr first $per_column} {
        set column [lrange $insts $first [expr {$first + $per_column - 1}]]
        set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
        set x [um [[[lindex $column 0] getBBox] xMin]]
        foreach inst $column orient $orients gap [concat $gaps [list $top_channel]] next [lrange $column 1 end] {
          set box [$inst getBBox]
          set name [$inst getName]
          if {![near [um [$box xMin]] $x]} {
            lappend problems "$name at x [format %.2f [um [$box xMin]]], column at [format %.2f $x]"
          }
          if {[$inst getOrient] ne $orient} {
            lappend problems "$name is [$inst getOrient], expected $orient"
          }
          set upper [expr {$next eq "" ? [$core yMax] : [[$next getBBox] yMin]}]
          set space [um [expr {$upper - [$box yMax]}]]
          if {![near $space $gap]} {
            lappend problems "[format %.2f $space] um above $name, expected $gap"
          }
        }
        lappend edges [list [um [[[lindex $column 0] getBBox] xMin]] [um [[[lindex $column 0] getBBox] xMax]]]
      }
      set edges [lsort -real -index 0 $edges]
      foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set space [expr {[lindex $right 0] - [lindex $left 1]}]
        if {![near $space $column_gap]} {
          lappend problems "[format %.2f $space] um between columns, expected $column_gap"
        }
      }
      judge columns [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "[llength $edges] columns of $orients, gaps $gaps, top channel $top_channel, $column_gap apart"}]
    }
    keepout {
      lassign $args master distance
      set margin [expr {round($distance * [$block getDbUnitsPerMicron])}]
      set boxes {}
      foreach inst [macros_of $master] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
      set inside {}
      foreach inst [$block getInsts] {
        set master_type [[$inst getMaster] getType]
        if {[[$inst getMaster] isBlock] || $master_type in {CORE_SPACER CORE_WELLTAP}} continue
        set box [$inst getBBox]
        foreach keep $boxes {
          lassign $keep x1 y1 x2 y2
          if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend inside [$inst getName]
            break
          }
        }
      }
      judge keepout [expr {[llength $boxes] > 0 && ![llength $inside]}] \
        "[llength $inside] cells within $distance um of [llength $boxes] $master[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"
    }
    pin_edges {
      # each signal pin takes the edge of the first pattern that it matches
      lassign $args patterns
      set counts [dict create]
      set wrong {}
      set pins 0
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        foreach {pattern edge} $patterns {
          if {[string match $pattern $name]} { set expected $edge; break }
        }
        set box [$bterm getBBox]
        set edge unplaced
        if {[$box xMin] == [$die xMin]} { set edge west }
        if {[$box xMax] == [$die xMax]} { set edge east }
        if {[$box yMin] == [$die yMin]} { set edge south }
        if {[$box yMax] == [$die yMax]} { set edge north }
        incr pins
        dict incr counts $edge
        if {$edge ne $expected} { lappend wrong "$name on $edge, expected $expected" }
      }
      judge pin_edges [expr {$pins > 0 && ![llength $wrong]}] \
        "$pins pins ($counts)[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]"
    }
    die {
      # the configured outline, with the core inside it by the margin and at most one site or row more
      lassign $args margin
      set config $root/[dict get $section config]
      set width ""
      set height ""
      if {[file readable $config]} {
        set stream [open $config]
        set text [read $stream]
        close $stream
        regexp -line {^\s*DIE_WIDTH\s*\??=\s*(\S+)} $text -> width
        regexp -line {^\s*DIE_HEIGHT\s*\??=\s*(\S+)} $text -> height
      }
      if {$width eq "" || $height eq "" || ![llength [$block getRows]]} {
        judge die 0 "no DIE_WIDTH and DIE_HEIGHT in $config, or no rows"
        continue
      }
      set site [[lindex [$block getRows] 0] getSite]
      set steps [list [um [$site getWidth]] [um [$site getHeight]] [um [$site getWidth]] [um [$site getHeight]]]
      set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
        [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
      set passed [expr {[near [um [$die dx]] $width] && [near [um [$die dy]] $height]}]
      foreach inset $insets step $steps {
        if {$inset < $margin - 0.01 || $inset > $margin + $step + 0.01} { set passed 0 }
      }
      judge die $passed [format "%.2f x %.2f um, configured %s x %s; core inset %s um (west south east north), margin %s" \
        [um [$die dx]] [um [$die dy]] $width $height [join [lmap inset $insets {format %.2f $inset}] " "] $margin]
    }
    bands {
      # instances in hierarchy order from north to south on one west edge, channels between them, strips around them
      lassign $args master orient channel strips
      set insts [macros_of $master]
      if {![llength $insts]} {
        judge bands 0 "no $master"
        continue
      }
      set problems {}
      set west [[[lindex $insts 0] getBBox] xMin]
      foreach inst $insts next [lrange $insts 1 end] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne $orient} { lappend problems "$name is [$inst getOrient], expected $orient" }
        if {[$box xMin] != $west} { lappend problems "$name has its west edge at [format %.2f [um [$box xMin]]]" }
        if {$next ne ""} {
          set gap [um [expr {[$box yMin] - [[$next getBBox] yMax]}]]
          lassign $channel low high
          if {$gap < $low - 0.01 || $gap > $high + 0.01} {
            lappend problems "[format %.2f $gap] um from $name down to [$next getName], expected $low to $high"
          }
        }
      }
      set widths [dict create \
        west [um [expr {[tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]] - [$core xMin]}]] \
        east [um [expr {[$core xMax] - [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]}]] \
        north [um [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]}]]]
      foreach {side low high} $strips {
        set width [dict get $widths $side]
        if {$width < $low - 0.01 || $width > $high + 0.01} {
          lappend problems "$side strip [format %.2f $width] um, expected $low to $high"
        }
      }
      judge bands [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
        "[llength $insts] $master $orient north to south, [join [lmap {side width} $widths {format "%s strip %.2f um" $side $width}] ", "]"}]
    }
    strip {
      # every instance turned as given and wholly in the strip on one side of the bands
      lassign $args master orient band_master side
      set bands_west [tcl::mathfunc::min {*}[lmap inst [macros_of $band_master] {[$inst getBBox] xMin}] [$core xMax]]
      set problems {}
      foreach inst [macros_of $master] {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { lappend problems "[$inst getName] is [$inst getOrient], expected $orient" }
        if {$side ne "west" || [$box xMin] < [$core xMin] || [$box xMax] > $bands_west ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
          lappend problems "[$inst getName] outside the $side strip"
        }
      }
      judge strip [expr {[llength [macros_of $master]] > 0 && ![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "[llength [macros_of $master]] $master $orient in the $side strip, which ends at [format %.2f [um $bands_west]] um"}]
    }
    pin_span {
      # pins of the pattern within the strip on one side of the bands
      lassign $args pattern band_master side
      set bands_west [tcl::mathfunc::min {*}[lmap inst [macros_of $band_master] {[$inst getBBox] xMin}] [$core xMax]]
      set found 0
      set outside {}
      foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr found
        set box [$bterm getBBox]
        if {$side ne "west" || [$box xMin] < [$core xMin] || [$box xMax] > $bands_west} {
          lappend outside "[$bterm getName] at x [format %.2f [um [$box xMin]]]"
        }
      }
      judge pin_span [expr {$found > 0 && ![llength $outside]}] \
        "$found pins $pattern, [llength $outside] outside the $side strip (core edge to [format %.2f [um $bands_west]] um)[expr {[llength $outside] ? ": [join [lrange $outside 0 4] {; }]" : ""}]"
    }
    default {
      judge $kind 0 "unknown rule"
    }
  }
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures of [llength [dict get $section rules]] rules failed"
exit [expr {$failures ? 1 : 0}]
