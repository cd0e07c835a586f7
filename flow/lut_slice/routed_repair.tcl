# Setup and hold are repaired once more on the routed layout, with parasitics
# extracted and scaled for each corner as sign-off scales them. No estimate
# foresees every routed net: macro 2's select nets cross the column on about
# 70 fF, and with a weak driver one came out 0.25 ns slower than any estimate
# of it. The advanced macro clocks also leave the macro inputs almost no
# common clock path, so their hold is read here from the routed wires.
set corner_scale {slow 1.12 fast 0.88}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/5_2_route.nominal.spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
foreach corner $::env(CORNERS) {
  if {![regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [dict get $corner_scale $corner] PF" scaled]} {
    utl::error FLW 947 "$nominal has no C_UNIT line"
  }
  set stream [open $::env(RESULTS_DIR)/5_2_route.$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.$corner.spef
}
file delete $nominal

# Port budgets count from the mean clock arrival at the registers, which the
# constraints take when they are read. Read again, they take it from the
# extracted tree, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Cells are sized up and buffered, never down, so that no routed cell moves
# and no path that meets gets slower. The hold repair keeps the setup margin.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -sequence "size buffer" -skip_size_down
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_size_down

# new and resized cells and the nets that they touch
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed [lsort $changed]
utl::info FLW 946 "routed repair: [llength $changed] cells added or resized, [dict size $touched] nets to route again"

# only those cells move in legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
    $inst setPlacementStatus PLACED
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $changed] > 0} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -save_guide_updates -verbose 0
}
