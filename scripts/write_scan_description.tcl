# SCAN_LEVEL=lut_slice SCAN_DEF=final.def SCAN_LEFS="..." SCAN_LIBS="..." SCAN_SHIFT_SDC=... SCAN_CAPTURE_SDC=...
# [SCAN_BLOCKS="lut_slice=lut_slice.scan"] SCAN_OUT=LEVEL.scan PNR -exit scripts/write_scan_description.tcl

set level $::env(SCAN_LEVEL)
set out $::env(SCAN_OUT)
file delete -force $out
set blocks [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : ""}]
foreach file [concat $::env(SCAN_DEF) $::env(SCAN_LEFS) $::env(SCAN_LIBS) $::env(SCAN_SHIFT_SDC) $::env(SCAN_CAPTURE_SDC) \
  [lmap entry $blocks { lindex [split $entry =] 1 }]] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(SCAN_DEF) holds [$block getName], not $level"
}

# scan_mode and scan_en of each test mode, from the mode's SDC
set settings {}
foreach {mode sdc} [list shift $::env(SCAN_SHIFT_SDC) capture $::env(SCAN_CAPTURE_SDC)] {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach port {scan_mode scan_en} {
    set values [regexp -all -inline -line "^set_case_analysis (\[01\]) \\\[get_ports $port\\\]" $text]
    if {[llength $values] != 2} {
      error "$sdc sets $port [expr {[llength $values] / 2}] times at its outer level, not once"
    }
    dict set settings $mode $port [lindex $values 1]
  }
}

# chains of the hard blocks: {module {scan_in {scan_out length}}}
set ::block_chains {}
foreach entry $blocks {
  lassign [split $entry =] module file
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain \d+ (\S+) (\S+) clock \S+ length (\d+)} $line -> scan_in scan_out length]} {
      dict set ::block_chains $module $scan_in [list $scan_out $length]
    }
  }
  close $stream
  if {![dict exists $::block_chains $module]} {
    error "$file lists no chain"
  }
}

# cells that a chain passes: hard blocks with a description, scan flops by their scan input, buffers
# and delay cells by function
proc kind_of {master} {
  if {[info exists ::kinds($master)]} {
    return $::kinds($master)
  }
  set name [$master getName]
  set kind other
  if {[dict exists $::block_chains $name]} {
    set kind block
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    set kind flop
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
  }
  set ::kinds($master) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# What a net's scan signal reaches through buffers and inverters: the scan input of a flop, a hard
# block's scan input or a scan output port, each with the number of inversions on the way.
proc scan_loads {net {inversions 0}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] {} $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind_of [$inst getMaster]] {
      flop {
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $pin $inversions]
        }
      }
      block {
        if {[string match {scan_in*} $pin]} {
          lappend found [list block $inst $pin $inversions]
        }
      }
      buffer {
        lappend found {*}[scan_loads [output_net $inst] $inversions]
      }
      inverter {
        lappend found {*}[scan_loads [output_net $inst] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

proc plain {name} {
  string map {\\ {}} $name
}

# clock of every register and hard block, rising edge
read_sdc $::env(SCAN_SHIFT_SDC)
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -rise_clock $clock -cells] {
    set name [plain [get_full_name $cell]]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [get_name $clock]} {
      error "$name is clocked by [dict get $clock_of $name] and [get_name $clock]"
    }
    dict set clock_of $name [get_name $clock]
  }
}

# trace each chain from its input port
set chains {}
set on_chain {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains [list $index $bterm]
  }
}
if {![llength $chains]} {
  error "$level has no scan_in port"
}
set records {}
set lengths {}
foreach pair [lsort -integer -index 0 $chains] {
  lassign $pair index bterm
  set items {}
  set clocks {}
  set length 0
  set loads [scan_loads [$bterm getNet]]
  while 1 {
    if {[llength $loads] != 1} {
      set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain [[lindex $load 1] getName]]} }]
      error "chain $index branches or stops after [llength $items] elements: [llength $loads] scan loads ($names)"
    }
    lassign [lindex $loads 0] kind object pin inversions
    if {$inversions % 2} {
      error "chain $index is inverted on its way to [plain [expr {$kind eq "port" ? $object : [$object getName]}]]"
    }
    if {$kind eq "port"} {
      set scan_out $object
      break
    }
    set name [plain [$object getName]]
    if {[dict exists $on_chain $name.$pin]} {
      error "chain $index comes back to $name $pin"
    }
    dict set on_chain $name.$pin $index
    if {![dict exists $clock_of $name]} {
      error "$name on chain $index has no rising clock edge"
    }
    lappend clocks [dict get $clock_of $name]
    if {$kind eq "flop"} {
      lappend items "flop $name"
      incr length
      set loads [scan_loads [[$object findITerm Q] getNet]]
    } else {
      set module [[$object getMaster] getName]
      if {![dict exists $::block_chains $module $pin]} {
        error "$name ($module) has no chain from $pin in its scan description"
      }
      lassign [dict get $::block_chains $module $pin] block_out block_length
      lappend items "block $name $module $pin $block_out $block_length"
      incr length $block_length
      set loads [scan_loads [[$object findITerm $block_out] getNet]]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "chain $index runs on [llength $clocks] clocks ($clocks), and no chain has a lockup element"
  }
  if {$scan_out ne "scan_out\[$index\]"} {
    error "chain $index ends at $scan_out"
  }
  lappend lengths $length
  lappend records "chain $index scan_in\[$index\] $scan_out clock [lindex $clocks 0] length $length lockups 0" {*}$items end
}

# Scan flops on no chain are an error, but for spare cells (names starting with spare_), which stay
# unconnected until an ECO uses them.
set spares {}
set lost {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  switch [kind_of [$inst getMaster]] {
    flop {
      if {[dict exists $on_chain $name.SCD]} continue
      if {[string match spare_* $name]} {
        lappend spares "spare $name"
      } else {
        lappend lost $name
      }
    }
    block {
      foreach pin [dict keys [dict get $::block_chains [[$inst getMaster] getName]]] {
        if {![dict exists $on_chain $name.$pin]} {
          lappend lost "$name $pin"
        }
      }
    }
  }
}
if {[llength $lost]} {
  error "[llength $lost] scan flops or block chains are on no chain, e.g. [lrange $lost 0 4] (only scan flops named spare_* may be)"
}

set stream [open $out.new w]
puts $stream "# scan chains of $level, traced in [file tail $::env(SCAN_DEF)]"
puts $stream "design $level"
dict for {mode ports} $settings {
  puts $stream "mode $mode scan_mode [dict get $ports scan_mode] scan_en [dict get $ports scan_en]"
}
puts $stream [join $records \n]
if {[llength $spares]} {
  puts $stream [join [lsort $spares] \n]
}
close $stream
file rename -force $out.new $out
puts "$out: [llength $chains] chains of [join $lengths {, }] flops, [llength $spares] spare scan flops (spare_*) on no chain"
