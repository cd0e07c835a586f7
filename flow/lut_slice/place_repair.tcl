# Setup is repaired once before legalisation. Resizing at placement only
# buffers for slew and load, which leaves small gates on the long wires of the
# band. Hold waits for the clock tree.
read_sdc [file join [file dirname [info script]] macro_latency.sdc]
utl::info FLW 964 [format "%d macro clock pins timed %.3f ns ahead at placement" [llength [get_pins */A_CLK]] \
  $::env(MACRO_CLOCK_ADVANCE)]
estimate_parasitics -placement
repair_timing_helper -setup
