# Bounds laypnr's routed length of each net in ::crossing_nets (name, microns). Such nets are
# routed first and give way last, in global and detailed routing.
dict for {name length} $::crossing_nets {
  set_net_routing -max_length $length [get_nets $name]
}
