# The advanced macro clocks leave almost no common clock path on the macro
# inputs, and routed, one such hold path came out 0.15 ns worse than its global
# route estimate. Hold is therefore repaired once more on the routed layout,
# with extracted parasitics, and only the nets of new cells are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0.0

# new cells and the nets that they touch
set added {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 946 "routed hold repair: [llength $added] cells added, [dict size $touched] nets to route again"

# only the new cells move in legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $added] > 0} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -save_guide_updates -verbose 0
}
