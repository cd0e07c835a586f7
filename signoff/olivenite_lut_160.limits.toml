# Olivenite-LUT top level, 160 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # ceiling: twice the top's own estimate of 18,000 cells

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25            # longest bound on a clock-domain crossing or an asynchronous input

# clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25               # core, 160 MHz grade
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0               # register port, 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

# clocks: scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]

# port budgets: functional mode
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 3.0]          # frame synchronizer across a channel

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 2.7]         # output formatter abuts

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# port budgets: scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads: every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# throughput: 1920x1200p60 with reduced blanking at 154 MHz
[[goal]]
figure = "bench_mpixel_per_s"
min = 154.0

# latency: at most 14 clocks, the same for every pixel
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline: 3321.52 x 2090 um, set at RTL freeze from 62% utilization, within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 6942000
