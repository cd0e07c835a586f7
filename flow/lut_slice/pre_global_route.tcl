set slice_dir [file dirname [info script]]
source $slice_dir/port_diodes.tcl
source $slice_dir/crossing_nets.tcl
