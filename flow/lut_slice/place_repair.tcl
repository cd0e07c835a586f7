# Setup is repaired once before legalisation. Resizing at placement only
# buffers for slew and load, which leaves small gates on the long wires of the
# band. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
