# Flow-only constraint, never handed off or signed off. The clock tree gives
# the macros their clock MACRO_CLOCK_ADVANCE ahead of the select and vertex
# registers (cts_repair.tcl). Without this latency, setup repair at placement
# times the select stage on ideal clocks, sees it short by the advance and
# buffers paths that the tree closes anyway. cts_repair.tcl removes it before
# it times the built tree, and the flow check fails if the tree gives less
# advance than is assumed here.
set_clock_latency [expr {-$::env(MACRO_CLOCK_ADVANCE)}] [get_pins */A_CLK]
