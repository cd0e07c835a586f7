set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  utl::error FLW 904 "no $sram_master placed"
}

# middle of the shared channel, between the two lowest macro rows
set tops [lsort -unique -integer [lmap name $macros {[[$block findInst $name] getBBox] yMax}]]
set bottoms [lsort -unique -integer [lmap name $macros {[[$block findInst $name] getBBox] yMin}]]
set middle_y [expr {([lindex $tops 0] + [lindex $bottoms 1]) / 2}]

# Every register that collects DOUT is pinned in the middle of the shared
# channel above its own DOUT pins. Placement alone pulls it towards its loads
# in the east, which stretches the select stage across the column. The cell
# that drives the macro clocks is pinned below them, so that the short branch
# to the macros stays short.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}] $row]
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

set collected [dict create]
foreach name $macros {
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$clock_pin getBBox]
    dict lappend collected [[$driver getInst] getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set front [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach sink [$net getITerms] {
          if {[$sink getIoType] ne "INPUT"} continue
          set cell [$sink getInst]
          if {[[$cell getMaster] isSequential]} {
            dict lappend collected [$cell getName] $pin_x
            continue
          }
          foreach output [$cell getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
  }
}
if {![dict size $collected]} {
  utl::error FLW 906 "no register is fed from DOUT"
}

set taken [dict create]
dict for {name xs} $collected {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set center [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set found ""
  foreach row $rows {
    set site_w [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + round(($center - $width / 2.0 - $row_x) / double($site_w)) * $site_w}]
    if {$x < $row_x || $x + $width > [[$row getBBox] xMax]} continue
    set spans {}
    if {[dict exists $taken $row_y]} { set spans [dict get $taken $row_y] }
    set free 1
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0 }
    }
    if {$free} {
      set found $row
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 907 "no free row for $name"
  }
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
  $inst setOrient [$found getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
utl::info FLW 905 "[dict size $collected] cells pinned above their DOUT or A_CLK pins"
