# clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: scan_mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 0 [get_ports scan_mode]

# scan_en stays free in the layout flow, so that the chains get hold repair; sign-off holds it low
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# pixel port on clk
set core_side [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_rgb[*]}]
set pixel_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_rgb[*]}]
set_input_delay {*}$core_side -min 0.0 $pixel_inputs
set_input_delay {*}$core_side -max 3.0 $pixel_inputs
set_output_delay {*}$core_side -min 0.0 $pixel_outputs
set_output_delay {*}$core_side -max 2.7 $pixel_outputs

# register port on reg_clk
set port_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_side -min 0.0 $register_inputs
set_input_delay {*}$port_side -max 20.0 $register_inputs
set_output_delay {*}$port_side -min 0.0 $register_outputs
set_output_delay {*}$port_side -max 20.0 $register_outputs

# scan ports
# scan_en is held low in this mode, so the chains do not shift. Their ports take
# the budgets of the other ports of their clock, chains 0 to 7 those of the pixel
# port and chain 8 those of the register port, so that no port is left free.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -min 0.0 $core_chain_inputs
set_input_delay {*}$core_side -max 3.0 $core_chain_inputs
set_output_delay {*}$core_side -min 0.0 $core_chain_outputs
set_output_delay {*}$core_side -max 2.7 $core_chain_outputs
set_input_delay {*}$port_side -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$port_side -max 20.0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_side -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$port_side -max 20.0 [get_ports {scan_out[8]}]

# resets
# both resets are asserted asynchronously and released through a synchronizer, so their paths are
# bounded to one core period and have no hold check
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 6.25 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings between clk and reg_clk
# every crossing is a two-flop synchronizer or held data qualified by one, so it is bounded to one
# core period and has no hold check
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
