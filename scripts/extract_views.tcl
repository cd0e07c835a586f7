set kit $::env(KIT_DIR)
set level $::env(VIEW_LEVEL)
set views $::env(VIEW_DIR)
set tech $kit/platform/lef/sg13g2_tech.lef

foreach file [concat $::env(VIEW_LEFS) $::env(VIEW_DEF)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# cut resistances as the technology LEF gives them
set stream [open $tech]
set layer ""
set cut 0
set cuts {}
foreach line [split [read $stream] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    lappend cuts $layer $ohms
  }
}
close $stream
if {![llength $cuts]} {
  error "no cut resistance in $tech"
}
puts "cut resistances from the technology LEF: $cuts"

# one nominal extraction, its capacitance scaled for each corner as sign-off scales it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/platform/rcx_patterns.rules
set nominal $views/$level.nominal.spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  if {![regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" scaled]} {
    error "$nominal has no C_UNIT line"
  }
  set stream [open $views/${level}_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
puts "$level: parasitics of [llength [[ord::get_db_block] getNets]] nets written for slow, typ and fast"
