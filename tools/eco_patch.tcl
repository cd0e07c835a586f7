# Functional patch of a routed design, found by laypnr's update_netlist.
#
# update_netlist pairs registers, blocks and ports by name and keeps every cell that still serves,
# but it also takes the synthesized netlist's view of what the layout added (scan, hold and repair
# buffers, spares). Two trials tell the two apart: one with the synthesized netlist of the frozen RTL,
# which shows only what the layout added, and one with that of the patched RTL. What the second adds
# or removes beyond the first is the patch. Both trials are undone, so the database stays as read.

foreach library $::env(ECO_LIBS) { read_liberty $library }
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

# instance, master and the net of each pin, with the driver of each net
proc snapshot {block} {
  set cells {}
  set drivers {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set pin [[$iterm getMTerm] getName]
      lappend pins $pin [$net getName]
      if {[$iterm isOutputSignal]} { dict set drivers [$net getName] [list cell [$inst getName] $pin] }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} { dict set drivers [$net getName] [list port [$bterm getName] {}] }
  }
  return [list $cells $drivers]
}

proc trial {block netlist} {
  begin_trial
  set changed [update_netlist $netlist]
  set result [snapshot $block]
  end_trial -undo
  puts "eco: $netlist changes $changed nets"
  return $result
}

lassign [snapshot $block] base_cells base_drivers
lassign [trial $block $::env(ECO_FROZEN_NETLIST)] frozen_cells frozen_drivers
lassign [trial $block $::env(ECO_PATCHED_NETLIST)] patched_cells patched_drivers

# cells that the trials add, told apart by master and the drivers of their inputs; registers that
# change their kind keep their names and are not counted
proc added {base cells drivers} {
  set result {}
  dict for {name cell} $cells {
    if {[dict exists $base $name]} { continue }
    lassign $cell master pins
    set inputs {}
    foreach {pin net} $pins {
      if {[dict exists $drivers $net] && [lindex [dict get $drivers $net] 1] ne $name} {
        lappend inputs $pin [dict get $drivers $net]
      }
    }
    dict set result $name [list $master [lsort -stride 2 $inputs]]
  }
  return $result
}
set frozen_added [added $base_cells $frozen_cells $frozen_drivers]
set patched_added [added $base_cells $patched_cells $patched_drivers]
set frozen_signatures [dict values $frozen_added]
set patch {}
dict for {name signature} $patched_added {
  if {$signature ni $frozen_signatures} { dict set patch $name $signature }
}

# cells that only the patched trial removes
set freed {}
dict for {name cell} $base_cells {
  if {![dict exists $patched_cells $name] && [dict exists $frozen_cells $name]} { lappend freed $name }
}

# a net of the patched trial, named by what drives it
proc source_of {net drivers patch} {
  if {![dict exists $drivers $net]} { return [list const $net {}] }
  lassign [dict get $drivers $net] kind name pin
  if {$kind eq "cell" && [dict exists $patch $name]} { return [list patch $name $pin] }
  return [list $kind $name $pin]
}

# pins of kept cells that only the patched trial moves
set moved {}
dict for {name cell} $base_cells {
  if {![dict exists $patched_cells $name] || $name in $freed} { continue }
  set base_pins [lindex $cell 1]
  set frozen_pins [lindex [dict get $frozen_cells $name] 1]
  foreach {pin net} [lindex [dict get $patched_cells $name] 1] {
    if {![dict exists $base_pins $pin]} { continue }
    set now [source_of $net $patched_drivers $patch]
    set before [source_of [dict get $base_pins $pin] $base_drivers {}]
    set frozen_source {}
    if {[dict exists $frozen_pins $pin]} { set frozen_source [source_of [dict get $frozen_pins $pin] $frozen_drivers {}] }
    if {[lindex $now 0] eq "patch" || ($now ne $before && $now ne $frozen_source)} {
      lappend moved [list $name $pin $now]
    }
  }
}

# the patch as data lines for the layout's ECO script
set out [open $::env(ECO_PATCH_OUT) w]
dict for {name signature} $patch {
  lassign [dict get $patched_cells $name] master pins
  puts $out [list cell $name $master]
  foreach {pin net} $pins {
    if {[dict exists $patched_drivers $net] && [lindex [dict get $patched_drivers $net] 1] eq $name} { continue }
    puts $out [list input $name $pin {*}[source_of $net $patched_drivers $patch]]
  }
}
foreach move $moved { puts $out [list move [lindex $move 0] [lindex $move 1] {*}[lindex $move 2]] }
foreach name $freed { puts $out [list freed $name [lindex [dict get $base_cells $name] 0]] }
close $out
puts "eco: [dict size $patch] cells, [llength $moved] moved pins, [llength $freed] freed cells"
