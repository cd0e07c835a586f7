# CHECK_DEF=final.def CHECK_LEFS="..." CHECK_SPEF=out.spef KIT_DIR=build/kit [CHECK_RC=placement] PNR -exit scripts/extract_parasitics.tcl

set platform $::env(KIT_DIR)/platform
set rc_from [expr {[info exists ::env(CHECK_RC)] ? $::env(CHECK_RC) : "extract"}]
if {$rc_from ni {extract placement}} {
  error "CHECK_RC is $rc_from, not extract or placement"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# placement estimates need the cells' pins and the platform's wire values
if {$rc_from eq "placement"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(CHECK_DEF)

# The rules hold one nominal model, which serves both corners. Sign-off takes about 11% more RC at
# the slow corner and 11% less at the fast one, so setup and hold read slightly better here.
if {$rc_from eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}

if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
  error "no parasitics written to $::env(CHECK_SPEF)"
}
