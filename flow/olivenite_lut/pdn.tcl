# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rows in the strips and channels
# TopMetal2 straps repeat every 16 um, so that every 20 um channel holds one of each net.
# TopMetal1 straps of one net repeat every 37.8 um. At 75.6 um the Metal1 rails of the west and
# east strips ran 58 um past the last VDD strap to the slice halo and dropped 4.9 % there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
# The chip feeds the block only at both ends of each TopMetal2 strap, so the straps run out to the die edge.
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 16.0 -offset 2.0 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices: their TopMetal1 supply pins under the TopMetal2 straps
define_pdn_grid -name slices -macro -cells lut_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# table macros
# turned R90, the Metal4 supply pins of a table run east-west like Metal5, so TopMetal1 straps cross them
# the VDD straps at 4 and 36 um land on VDDARRAY! in the west part of the macro and on VDD! in the east part
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid tables -layer TopMetal1 -width 2.2 -pitch 32.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
add_pdn_connect -grid tables -layers {TopMetal1 TopMetal2}
