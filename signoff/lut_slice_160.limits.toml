# Olivenite-LUT slice partition, 160 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000                  # ceiling: twice the slice's estimate of 29,000 cells

[limits]
ir_drop_pct = 1.5              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25               # core, 160 MHz grade
uncertainty_ns = [0.05, 0.2]

# clocks: scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]
