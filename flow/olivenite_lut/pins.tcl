set table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set table_halo 10.0
set edge_margin 20.0
set pixel_out_window 400.0
set register_window 400.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc spread {names layer side low high die_ux die_uy} {
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list $die_ux $position] }
      north { set location [list $position $die_uy] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# placed macros give the windows
set logic_lx [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_ly [expr {[[$block getCoreArea] yMin] / $dbu}]
set core_uy [expr {[[$block getCoreArea] yMax] / $dbu}]
set table_spans {}
set slice_lx $die_ux
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $table_master} {
    lappend table_spans [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set logic_lx [expr {max($logic_lx, [$box xMax] / $dbu + $table_halo)}]
  } elseif {$master eq "lut_slice"} {
    set slice_lx [expr {min($slice_lx, [$box xMin] / $dbu)}]
  }
}
if {![llength $table_spans]} {
  error "pins: no placed $table_master"
}

# west: clock, reset and pixel input on the longest stretch beside no table macro
set low $core_ly
set best {0 0}
foreach span [concat [lsort -real -index 0 $table_spans] [list [list $core_uy $core_uy]]] {
  lassign $span span_ly span_uy
  if {$span_ly - $low > [lindex $best 1] - [lindex $best 0]} { set best [list $low $span_ly] }
  set low [expr {max($low, $span_uy)}]
}
lassign $best low high
set west [ports_matching $block {clk rst_n pix_in_*}]
set middle [expr {[llength $west] / 2}]
set west [linsert [lsearch -all -inline -not -regexp $west {^(clk|rst_n)$}] $middle clk rst_n]
spread $west Metal3 west [expr {$low + $edge_margin}] [expr {$high - $edge_margin}] $die_ux $die_uy

# east: pixel output at mid height
set east [ports_matching $block {pix_out_*}]
set low [expr {($die_uy - $pixel_out_window) / 2}]
spread $east Metal3 east $low [expr {$low + $pixel_out_window}] $die_ux $die_uy

# north: register port over the west end of the north strip
set north [ports_matching $block {reg_*}]
spread $north Metal2 north $logic_lx [expr {$logic_lx + $register_window}] $die_ux $die_uy

# south: scan ports within the west strip
set south [ports_matching $block {scan_*}]
spread $south Metal2 south $logic_lx [expr {$slice_lx - $edge_margin}] $die_ux $die_uy

set placed [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports have a side"
}
