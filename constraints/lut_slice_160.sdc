# core clock
set period 6.25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan_mode holds the reset synchronizer and opens no clock gate
set_case_analysis 0 [get_ports scan_mode]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is held low at sign-off only. The flow leaves it free so that
  # the shift paths get hold repair and scan_en gets its buffer tree.
  set_case_analysis 0 [get_ports scan_en]
}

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

# rb_done to the top's sequencer
set_output_delay {*}$outside -max $top_share [get_ports rb_done]
set_output_delay {*}$outside -min -$hold_share [get_ports rb_done]

# products to the top's east strip
set east_outputs [get_ports prod_*]
set_output_delay {*}$outside -max $top_share $east_outputs
set_output_delay {*}$outside -min -$hold_share $east_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $top_share $scan_inputs
set_input_delay {*}$outside -min $hold_share $scan_inputs
set_output_delay {*}$outside -max $top_share [get_ports scan_out[*]]
set_output_delay {*}$outside -min -$hold_share [get_ports scan_out[*]]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en switches only between shift cycles of 40 ns, six core periods
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  # its hold check stays at the launch edge
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}

# rst_n is released through the slice's own synchronizer, so its arrival
# against clk does not matter. The bound keeps the wire to the first stage short.
set_max_delay -ignore_clock_latency $top_share -from [get_ports rst_n]
# a synchronizer input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
