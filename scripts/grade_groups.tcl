set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set ::env(SIGNOFF_CORNER) $corner
file mkdir $out
set result $out/$mode.$corner.groups
file delete -force $result {*}[glob -nocomplain $out/$mode.$corner.*.path.rpt]

set block_spef [expr {[llength $::env(CHECK_BLOCK_INSTANCES)] ? $::env(CHECK_BLOCK_SPEF) : ""}]
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) $block_spef $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    error "$file can't be read"
  }
}

if {[info exists ::env(NUM_CORES)] && [llength [info commands set_thread_count]]} {
  set_thread_count $::env(NUM_CORES)
}

# design, parasitics and constraints as the flat check reads them
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

read_spef $::env(CHECK_SPEF)
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
  read_spef -path $instance $block_spef
}

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# The committed SDC of the grade must give clk the period under study. The capture mode keeps the tester's clock.
set period [get_property [get_clocks clk] period]
if {$mode eq "func" && abs($period - $::env(GRADE_PERIOD)) > 1e-6} {
  error "clk has a period of $period ns in $mode, not $::env(GRADE_PERIOD) ns"
}

# Path groups by the names of the start and end pins, the first that matches wins. In the flat block a
# slice's names carry u_sliceN/ in front, and at the top alone the slice is one instance of its view.
proc path_group {role start end} {
  set pins "$start $end"
  if {$role in {recovery removal} || [regexp {^(rst_n|reg_rst_n)$} $start]
      || [regexp {u_(core_|port_)?reset\.u_sync\.} $pins]} {
    return reset
  }
  if {[regexp {(^|[ /])scan_(in|out)\[} $pins] || [regexp {/SCD$} $end]} {
    return scan
  }
  if {[regexp {g_buffer\[\d\]\.u_buffer\.g_macro\[\d\]\.u_macro\.u_macro/A_DOUT} $start]
      && [regexp {g_buffer\[\d\]\.u_buffer\.(vertex|select)\[} $end]} {
    return select
  }
  if {[regexp {u_macro/A_DOUT} $start]} {
    return table_read
  }
  if {[regexp {u_macro/A_} $end]} {
    return macro_inputs
  }
  if {[regexp {^(lkp_|slice_id)|u_front_end\.lkp_} $start]} {
    return distribution
  }
  if {[regexp {^prod_|u_product_sum\.product_[rgb]\[} $end]} {
    return product
  }
  if {[regexp {g_unit\[|u_control\.|u_convert\.|u_sequencer\.|(^|[ /])rb_} $pins]} {
    return rebuild
  }
  if {[regexp {g_buffer\[|u_multiply\.} $pins]} {
    return slice_lookup
  }
  if {[regexp {u_front_end\.|u_frame_control\.|u_delay\.|u_product_sum\.|(^| )pix_} $pins]} {
    return pixel
  }
  if {[regexp {u_register_(port|core)\.|u_tables\.|(^| )reg_} $pins]} {
    return register_port
  }
  return other
}

# worst path of every endpoint, setup and recovery (max) and hold and removal (min)
set file [open $result w]
puts $file "# side\tgroup\tendpoints\tfailing\twns\ttns\tstart\tend"
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $side path was timed"
  }
  array unset count
  array unset failing
  array unset wns
  array unset tns
  array unset worst
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "$start to $end has no slack ($slack)"
    }
    set group [path_group [$path_end check_role] $start $end]
    incr count($group)
    if {![info exists wns($group)]} {
      set failing($group) 0
      set tns($group) 0.0
      set wns($group) $slack
      set worst($group) [list $start $end]
    }
    if {$slack < 0} {
      incr failing($group)
      set tns($group) [expr {$tns($group) + $slack}]
    }
    if {$slack < $wns($group)} {
      set wns($group) $slack
      set worst($group) [list $start $end]
    }
  }

  foreach group [lsort [array names count]] {
    lassign $worst($group) start end
    puts $file [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%s\t%s" $side $group $count($group) $failing($group) \
      $wns($group) $tns($group) $start $end]
    set from [expr {[llength [get_ports -quiet $start]] ? "-from" : "-through"}]
    report_checks -path_delay $side $from $start -to $end -format full_clock_expanded -fields {fanout cap slew} \
      -digits 3 > $out/$mode.$corner.$group.$side.path.rpt
  }
}
close $file

# pulse widths, and the shortest period of each clock without port paths
report_check_types -min_pulse_width -digits 3 > $out/$mode.$corner.pulse_width.rpt
report_clock_min_period > $out/$mode.$corner.min_period.rpt
puts "groups of $::env(CHECK_TOP) in $mode at $corner: $result"
