# Metal-only change of the routed top: the patch's cells are mapped onto placed spare cells of the
# same function, nearest first, and only the nets whose pins change are routed again.

set out $::env(ECO_OUT)
set kit $::env(KIT_DIR)
set views $::env(ECO_SLICE_VIEWS)
set parasitics $::env(ECO_PARASITICS)
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
file mkdir $out

if {[info exists ::env(NUM_CORES)]} { set_thread_count $::env(NUM_CORES) }

# libraries and sign-off's parasitics of every corner
define_corners slow typ fast
read_liberty -corner slow $kit/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/lut_slice_slow.lib
read_liberty -corner typ $kit/platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $kit/sram/lib/${sram}_typ_1p20V_25C.lib
read_liberty -corner typ $views/lut_slice_typ.lib
read_liberty -corner fast $kit/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sram/lib/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/lut_slice_fast.lib

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_spef -corner $corner $parasitics/$file.spef
}

# the patch, as found against the synthesized netlist of the patched RTL
set cells {}
set inputs {}
set moves {}
set freed {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  switch -- [lindex $line 0] {
    cell { dict set cells [lindex $line 1] [lindex $line 2] }
    input { lappend inputs [lrange $line 1 end] }
    move { lappend moves [lrange $line 1 end] }
    freed { lappend freed [lindex $line 1] }
    default { error "unknown patch line: $line" }
  }
}
close $stream
if {![dict size $cells]} { error "the patch holds no cell" }

# pins of the patch's joins, and the data pins of the registers behind them
proc pin_of {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} $inst]/$pin]
}
set endpoints {}
foreach move $moves {
  lassign $move inst pin
  lappend endpoints [pin_of $inst $pin]
}
set registers {}
foreach pin [get_fanout -from $endpoints -endpoints_only -flat] {
  lappend registers [get_full_name $pin]
}
puts "eco: the patch ends at [join [lsort -unique $registers] {, }]"

# paths through the joins, and the worst of every read data register, before the edit
set read_data [get_pins -of_objects [get_cells u_register_core.read_data*] -filter "direction == input"]
proc report_patch {stage} {
  global out endpoints read_data
  foreach corner {slow fast} delay {max min} {
    report_checks -corner $corner -path_delay $delay -through $endpoints -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 3 > $out/$stage.$corner.rpt
    report_checks -corner $corner -path_delay $delay -to $read_data -group_path_count 1 \
      -format full_clock_expanded -digits 3 > $out/$stage.read_data.$corner.rpt
  }
}
report_patch before

# a cell's function as the output's Liberty function over its pin names
proc function_of {master} {
  set pins {}
  set function {}
  foreach lib_pin [get_lib_pins -quiet */$master/*] {
    set name [get_property $lib_pin name]
    set direction [get_property $lib_pin direction]
    if {$direction eq "output"} {
      set function "$name=[get_property $lib_pin function]"
    } elseif {$direction eq "input"} {
      lappend pins $name
    }
  }
  if {$function eq ""} { error "$master has no output function" }
  return [list [lsort $pins] $function]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares that are still unused, by function
set dbu [$block getDbUnitsPerMicron]
set spares {}
foreach cell [get_cells spare_*] {
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend spares [function_of $master] $inst }
}

# the net that a patch input names
proc source_net {block kind name pin assigned} {
  switch -- $kind {
    cell { set net [[[$block findInst $name] findITerm $pin] getNet] }
    port { set net [[$block findBTerm $name] getNet] }
    patch {
      set spare [dict get $assigned $name]
      set iterm [$spare findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[$spare getName]_$pin]
        rewire $iterm $net
      }
    }
    default { error "patch input from $kind $name cannot be wired" }
  }
  if {$net eq "NULL"} { error "$kind $name $pin has no net" }
  return $net
}

# points that a patch cell joins: drivers of its inputs and the pins it will drive
proc neighbours {block name assigned} {
  global inputs moves
  set points {}
  foreach input $inputs {
    lassign $input cell pin kind source source_pin
    if {$cell ne $name} { continue }
    if {$kind eq "cell"} { lappend points [center [$block findInst $source]] }
    if {$kind eq "patch" && [dict exists $assigned $source]} { lappend points [center [dict get $assigned $source]] }
  }
  foreach move $moves {
    lassign $move inst pin kind source
    if {$kind eq "patch" && $source eq $name} { lappend points [center [$block findInst $inst]] }
  }
  foreach input $inputs {
    lassign $input cell pin kind source
    if {$kind eq "patch" && $source eq $name && [dict exists $assigned $cell]} {
      lappend points [center [dict get $assigned $cell]]
    }
  }
  return $points
}

# nearest spare for each patch cell, the cell with most placed neighbours first
set assigned {}
set distances {}
while {[dict size $assigned] < [dict size $cells]} {
  set best {}
  set best_count -1
  foreach name [lsort [dict keys $cells]] {
    if {[dict exists $assigned $name]} { continue }
    set count [llength [neighbours $block $name $assigned]]
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  set points [neighbours $block $best $assigned]
  if {![llength $points]} { error "patch cell $best joins nothing placed" }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  set function [function_of [dict get $cells $best]]
  if {![dict exists $spares $function] || ![llength [dict get $spares $function]]} {
    error "no unused spare has the function of [dict get $cells $best] ($function)"
  }
  set candidates {}
  foreach inst [dict get $spares $function] {
    lassign [center $inst] spare_x spare_y
    lappend candidates [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] [$inst getName] $inst]
  }
  lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] distance spare_name spare
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $spare]
  dict set assigned $best $spare
  dict set distances $best [expr {double($distance) / $dbu}]
  puts "eco: $best ([dict get $cells $best]) on $spare_name, [format %.1f [expr {double($distance) / $dbu}]] um from the logic it joins"
}

# Tie nets and spares are dont_touch, so that repair leaves them alone. Their flags are lifted for
# the one connection and set again.
proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  set flags {}
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      lappend flags $item
      $item setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend touched [$net getName]
  }
  foreach item $flags { $item setDoNotTouch 1 }
}

# the edit, followed by the global router; the spares are dont_touch while they wait
global_route -start_incremental
set touched {}
dict for {name spare} $assigned { $spare setDoNotTouch 0 }

# a freed cell whose output net the patch takes over gives that net to the spare
set outputs {}
foreach move $moves {
  lassign $move inst pin kind source source_pin
  if {$kind ne "patch"} { continue }
  dict lappend outputs [list $source $source_pin] [[$block findInst $inst] findITerm $pin]
}
dict for {key loads} $outputs {
  lassign $key name pin
  set spare_pin [[dict get $assigned $name] findITerm $pin]
  set nets [lsort -unique [lmap load $loads { [$load getNet] getName }]]
  set net [$block findNet [lindex $nets 0]]
  set reuse 0
  if {[llength $nets] == 1} {
    set driver [$net getFirstOutput]
    set readers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend readers $iterm }
    }
    set reuse [expr {$driver ne "NULL" && [[$driver getInst] getName] in $freed
      && [lsort $readers] eq [lsort $loads]}]
  }
  if {$reuse} {
    rewire $driver NULL
  } else {
    set net [odb::dbNet_create $block eco_[[$spare_pin getInst] getName]_$pin]
    foreach load $loads { rewire $load $net }
  }
  rewire $spare_pin $net
}

# spare inputs come off their tie nets
foreach input $inputs {
  lassign $input name pin kind source source_pin
  set iterm [[dict get $assigned $name] findITerm $pin]
  rewire $iterm [source_net $block $kind $source $source_pin $assigned]
}

# moves onto nets that exist already
foreach move $moves {
  lassign $move inst pin kind source source_pin
  if {$kind eq "patch"} { continue }
  set iterm [[$block findInst $inst] findITerm $pin]
  rewire $iterm [source_net $block $kind $source $source_pin $assigned]
}

# spares used, with the nets they join
set report [open $out/spares_used.txt w]
puts $report "# spare master x_um y_um distance_um nets"
dict for {name spare} $assigned {
  lassign [center $spare] x y
  set nets {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  puts $report [format "%s %s %.2f %.2f %.2f %s" [$spare getName] [[$spare getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $distances $name] [join $nets]]
}

# A freed cell is left in place as a spare: its inputs go to the tie-low net of the nearest spare
# group and its output is left open.
set ties {}
foreach cell [get_cells spare_*_tielo_*] {
  set inst [$block findInst [get_full_name $cell]]
  lappend ties $inst
}
foreach name $freed {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  set nearest {}
  foreach tie $ties {
    lassign [center $tie] tie_x tie_y
    lappend nearest [list [expr {abs($tie_x - $x) + abs($tie_y - $y)}] [$tie getName] $tie]
  }
  set tie [lindex [lsort -integer -index 0 [lsort -index 1 $nearest]] 0 2]
  set tie_net [[$tie findITerm L_LO] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    rewire $iterm [expr {[$iterm isInputSignal] ? $tie_net : "NULL"}]
  }
  puts $report "# freed [$inst getName] [[$inst getMaster] getName], inputs on [$tie_net getName]"
}
close $report
dict for {name spare} $assigned { $spare setDoNotTouch 1 }

# wires of every net whose pins changed are routed again
set touched [lsort -unique $touched]
set nets_out [open $out/nets_touched.txt w]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  puts $nets_out $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $nets_out
puts "eco: [llength $touched] nets touched"

global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"

check_antennas -report_file $out/antenna.rpt

write_db $::env(ECO_DATABASE_OUT)

# The same paths after the edit. Nets that the edit left alone keep sign-off's parasitics, and the
# timer estimates those whose pins changed.
report_patch after
if {$violations > 0} { error "$violations routing violations remain" }
