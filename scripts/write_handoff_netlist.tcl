foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_DB)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The flow's final.v leaves out the antenna diodes on the ports, which the SPEF still names.
# Only fill and decap cells are left out here, so that netlist and SPEF agree.
set spacers {}
set diodes 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
write_verilog -remove_cells $spacers $::env(HANDOFF_NETLIST)
puts "$::env(HANDOFF_NETLIST): fill and decap cells left out ($spacers), $diodes antenna diodes kept"
