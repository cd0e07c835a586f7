# capture clock, the shift clock of the tester
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# capture mode: scan_mode opens every clock gate and takes rst_n past the synchronizer
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the top
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every registered crossing gives half the period to each side, and each
# side's launch holds its data for at least 0.1 ns after the clock.
set top_share [expr {$period / 2.0}]
set hold_share 0.1

# lookup and rebuild inputs from the top's west strip
set west_inputs [get_ports {slice_id[*] lkp_* rb_start rb_buffer rb_pass[*] rb_param_*}]
set_input_delay {*}$outside -max $top_share $west_inputs
set_input_delay {*}$outside -min $hold_share $west_inputs

# rb_done and the products to the top
set_output_delay {*}$outside -max $top_share [get_ports {rb_done prod_*}]
set_output_delay {*}$outside -min -$hold_share [get_ports {rb_done prod_*}]

# chains, which only the scan inputs of the flops read
set_input_delay {*}$outside -max $top_share [get_ports scan_in[*]]
set_input_delay {*}$outside -min $hold_share [get_ports scan_in[*]]
set_output_delay {*}$outside -max $top_share [get_ports scan_out[*]]
set_output_delay {*}$outside -min -$hold_share [get_ports scan_out[*]]

# rst_n comes from the tester through the top's bypass and reaches every reset pin through the
# slice's, so it is timed like an input from the top's registers. That gives the reset pins
# recovery and removal checks against clk.
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min $hold_share [get_ports rst_n]
