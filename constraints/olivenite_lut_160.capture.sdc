# clocks, both at the tester's shift clock
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# capture mode: scan_mode opens the clock gates and bypasses the reset synchronizers, and every scan
# flop takes its functional input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# ports on clk: pixel port, core reset and chains 0 to 7
# with the synchronizers bypassed, the tester drives each reset on its own clock like any other
# input, which gives the reset pins recovery and removal checks
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {rst_n pix_in_valid pix_in_sof pix_in_eol pix_in_rgb[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_rgb[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_input_delay {*}$core_side -max 10.0 $core_inputs
set_output_delay {*}$core_side -min 0.0 $core_outputs
set_output_delay {*}$core_side -max 10.0 $core_outputs

# ports on reg_clk: register port, its reset and chain 8
set port_side [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$port_side -min 0.0 $port_inputs
set_input_delay {*}$port_side -max 10.0 $port_inputs
set_output_delay {*}$port_side -min 0.0 $port_outputs
set_output_delay {*}$port_side -max 10.0 $port_outputs

# scan_en reaches the registers of both clocks
set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_side -max 10.0 [get_ports scan_en]
set_input_delay {*}$port_side -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$port_side -max 10.0 -add_delay [get_ports scan_en]

# crossings between clk and reg_clk
# A capture pulses one of the two clocks, so the other clock's registers hold what the last shift
# left there, at least one tester period earlier. A crossing is therefore bounded to one core period
# as in the other modes and has no hold check. Patterns that pulse both clocks in one capture must
# mask the registers that capture a crossing.
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
