# CHECK_LEVEL=lut_slice CHECK_DEF=final.def CHECK_LEFS="..." CHECK_LIBS_slow="..." CHECK_LIBS_fast="..."
# CHECK_SPEF_slow=... CHECK_SPEF_fast=... CHECK_SDC=... CHECK_OUT=dir [CHECK_BLOCK_RESULTS="block.result ..."]
# SIGNOFF_MODE=func PNR -exit scripts/check_utilization.tcl

set level $::env(CHECK_LEVEL)
set out $::env(CHECK_OUT)
set corners {slow fast}
file mkdir $out
set result $out/$level.result
file delete -force $result

foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS_slow) $::env(CHECK_LIBS_fast) \
    $::env(CHECK_SPEF_slow) $::env(CHECK_SPEF_fast) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CHECK_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(CHECK_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# areas of the placed cells, without fillers and decaps (CORE SPACER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set ram_area 0.0
set block_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {![string match BLOCK* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } elseif {[string match RM_* [$master getName]]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set block_area [expr {$block_area + $area}]
    dict incr blocks [$master getName]
  }
}
if {$core_area <= 0 || $cells == 0} {
  error "$level: no core area or no cells in $::env(CHECK_DEF)"
}

# registers of this level, without memories, hard blocks and clock gates
proc own {cell} {
  expr {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}
}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  incr flops [own $cell]
}

# clock arrival at each register, midway between early and late as sign-off takes it
proc arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![own [get_cells -of_objects $pin]]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin] at $corner: $text"
    }
    lappend found [expr {($early + $late) / 2.0}]
  }
  return $found
}

set clock_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    set times [arrivals $name $corner]
    if {![llength $times]} {
      error "$level: clock $name reaches no register"
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend clock_rows [list $level $name $corner [llength $times] $least $mean $most [expr {$most - $least}]]
  }
}
if {![llength $clock_rows]} {
  error "$level: no clock is defined"
}

set figures [dict create level $level core $core_area cell $cell_area ram $ram_area block $block_area \
  cells $cells flops $flops blocks $blocks clocks $clock_rows]
set file [open $result w]
puts $file $figures
close $file

# table, with the levels below read from their own results
set levels {}
foreach below [expr {[info exists ::env(CHECK_BLOCK_RESULTS)] ? $::env(CHECK_BLOCK_RESULTS) : ""}] {
  set file [open $below]
  set inner [read $file]
  close $file
  dict set levels [dict get $inner level] $inner
}
dict set levels $level $figures

set lines {}
lappend lines [format "%-16s %12s %12s %12s %12s %8s %8s %6s" level "core um2" "cells um2" "macros um2" "blocks um2" cells flops util]
dict for {name row} $levels {
  lassign [lmap key {core cell ram block cells flops} { dict get $row $key }] core cell ram block count registers
  lappend lines [format "%-16s %12.0f %12.0f %12.0f %12.0f %8d %8d %5.1f%%" $name $core $cell $ram $block $count $registers \
    [expr {100.0 * ($cell + $ram + $block) / $core}]]
}

# whole block, each hard block counted by the cells and macros inside it
if {[dict size $blocks]} {
  set whole [dict create cell $cell_area ram $ram_area cells $cells flops $flops]
  dict for {master count} $blocks {
    if {![dict exists $levels $master]} {
      error "$level holds $master, whose result was not given in CHECK_BLOCK_RESULTS"
    }
    foreach key {cell ram cells flops} {
      dict set whole $key [expr {[dict get $whole $key] + $count * [dict get $levels $master $key]}]
    }
  }
  lassign [lmap key {cell ram cells flops} { dict get $whole $key }] cell ram count registers
  lappend lines [format "%-16s %12.0f %12.0f %12.0f %12s %8d %8d %5.1f%%" "whole block" $core_area $cell $ram - \
    $count $registers [expr {100.0 * ($cell + $ram) / $core_area}]]
}

lappend lines ""
lappend lines [format "%-16s %-8s %-6s %9s %10s %10s %10s %9s" level clock corner registers "min ns" "mean ns" "max ns" "skew ns"]
dict for {name row} $levels {
  foreach clock_row [dict get $row clocks] {
    lappend lines [format "%-16s %-8s %-6s %9d %10.3f %10.3f %10.3f %9.3f" {*}$clock_row]
  }
}

set file [open $out/$level.table w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
