# Macro 2 of each column reads out at its top edge, and its selected bits
# cross both macros on TopMetal1 to the vertex registers in the shared channel.
# TopMetal1 holds about eleven tracks in each 36.5 um between the supply
# straps, and the crossing nets of a column reach thirteen there, so the global
# router sent some of them round a column end, at up to 870 um and 155 fF in
# release 2.0. The crossing nets of the select stage are found here and held
# to their straight length, so that the router routes them first and other
# nets give way.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the shared channel lies between the two lowest macro rows, the top channel above the highest
set tops {}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lappend tops [[$inst getBBox] yMax]
  lappend bottoms [[$inst getBBox] yMin]
}
set tops [lsort -unique -integer $tops]
set bottoms [lsort -unique -integer $bottoms]
set channel_low [lindex $tops 0]
set channel_high [lindex $bottoms 1]
set stack_top [lindex $tops end]

# Nets between a macro's read data and the registers. Placement repair can put buffers into a
# select path, so the cone runs to the registers rather than a fixed number of gates.
set front {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
set cone [dict create]
for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
  set next {}
  foreach net $front {
    if {[dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] $net
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      set cell [$sink getInst]
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      foreach output [$cell getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}

# those with a pin above the stack and one in the shared channel
set ::crossing_nets [dict create]
dict for {name net} $cone {
  set above 0
  set below 0
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$y >= $stack_top} {
      set above 1
    } elseif {$y > $channel_low && $y < $channel_high} {
      set below 1
    }
  }
  if {$above && $below} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $stack_top - $channel_low) / $dbu}]
    dict set ::crossing_nets $name [format %.1f [expr {$span + 20.0}]]
  }
}
utl::info FLW 972 "[dict size $::crossing_nets] select nets cross a macro column"

# length bounds where the router takes them (see the tool notes)
if {[info exists ::env(PNR_NET_LENGTH_TCL)]} {
  source $::env(PNR_NET_LENGTH_TCL)
}
