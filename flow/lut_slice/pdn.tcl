# TopMetal1 straps, also the supply pins that the top joins from TopMetal2
set strap_width 2.2
set strap_pitch 72.96
set strap_offset 19.4

# Metal5 straps across every macro, over its upright Metal4 supply pins
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_strap_width 1.8
set sram_strap_pitch 40.0
set sram_strap_offset 10.0

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: Metal1 rails tied straight to TopMetal1
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAMs: VDD straps at 10, 50 and 90 um up each macro cross both VDD! (the
# lower 38.8 um) and VDDARRAY!, in R0 and in MX alike
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
