# Estimates follow sign-off, which scales the extracted capacitance by 1.12
# at the slow corner and by 0.88 at the fast one.
set corner_scale {slow 1.12 fast 0.88}

# Metal1 to Metal4 and the wires are the platform's values. Extraction of the
# routed slice gives long Metal5 and TopMetal1 nets about 0.12 and 0.15 fF/um,
# where the platform estimates Metal5 at 0.086 and leaves TopMetal1 out.
set layer_rc {
  Metal1    8.54576E-03 1.0E-10
  Metal2    2.53519E-03 1.69121E-04
  Metal3    1.54329E-03 1.82832E-04
  Metal4    6.31424E-04 1.66454E-04
  Metal5    6.84051E-04 1.2E-04
  TopMetal1 1.28E-05    1.5E-04
}
# The platform prices each cut at a tenth of the technology LEF's resistance,
# which extraction uses.
set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

set passes {}
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    lappend passes [list -corner $corner] [dict get $corner_scale $corner]
  }
} else {
  lappend passes {} 1.0
}

foreach {corner_option scale} $passes {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc {*}$corner_option -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc {*}$corner_option -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc {*}$corner_option -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach {cut ohms} $cut_ohms {
    set_layer_rc {*}$corner_option -via $cut -resistance [expr {$ohms / 1000.0}]
  }
}

# The database's cuts get the same resistances, which extraction and the
# estimates made from extraction rules read. Without them a long broadcast net
# read 0.35 ns faster than sign-off's extraction of it.
foreach {cut ohms} [concat {Cont 22.0} $cut_ohms] {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# Estimates from the kit's extraction rules, where the router makes them
# (PNR_ESTIMATES_TCL, see the tool notes), take the place of these values.
if {[info exists ::env(PNR_ESTIMATES_TCL)]} {
  source $::env(PNR_ESTIMATES_TCL)
}
