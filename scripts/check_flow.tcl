# DATABASE, SDC_FILE, LIBERTY (list) and ROUTED from the environment
read_db $::env(DATABASE)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]

# macros placed, inside the die, apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {![$inst isPlaced]} {
    puts "FLOW_ITEM illegal_macro [$inst getName] not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FLOW_ITEM illegal_macro [$inst getName] outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FLOW_ITEM illegal_macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "FLOW_COUNT macros [llength $macros]"

# supply pins on a net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      puts "FLOW_ITEM unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "FLOW_COUNT supply_pins $supply_pins"

# every signal net with two or more pins has wires once routed
if {$::env(ROUTED)} {
  set routed 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts "FLOW_ITEM unrouted_net [$net getName]"
    } else {
      incr routed
    }
  }
  puts "FLOW_COUNT routed_nets $routed"
}

# The slice's rebuild gate clocks the hue conversion and the pass datapath of the rebuild control,
# and nothing else. Its registers are found through the buffers and inverters of the tree.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend registers [$inst getName]
    } elseif {[llength $outputs] == 1 && [llength [$inst getITerms]] <= 4} {
      lappend registers {*}[gated_registers [lindex $outputs 0]]
    }
  }
  return $registers
}

set rebuild_gate [$block findInst {u_rebuild_gate.u_cell}]
if {$rebuild_gate ne "NULL"} {
  set gated [gated_registers [[$rebuild_gate findITerm GCLK] getNet]]
  set converter 0
  foreach name $gated {
    if {[string match {u_convert.*} $name]} {
      incr converter
    } elseif {![regexp {^u_control\.(chain_color|even_half|g_pad\.line)} $name]} {
      puts "FLOW_ITEM rebuild_gate clocks $name"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match {u_convert.*} [$inst getName]] && [[$inst getMaster] isSequential] \
        && [lsearch -exact $gated [$inst getName]] < 0} {
      puts "FLOW_ITEM rebuild_gate misses [$inst getName]"
    }
  }
  puts "FLOW_COUNT rebuild_gate_registers [llength $gated] converter $converter"
}

# endpoints without a constraint, read by the caller between the markers
puts "FLOW_SETUP_BEGIN"
check_setup -verbose -unconstrained_endpoints -no_clock
puts "FLOW_SETUP_END"
