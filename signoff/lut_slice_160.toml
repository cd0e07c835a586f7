include = ["signoff/lut_slice_160.limits.toml", "signoff/lut_slice.sources.toml"]  # feed points from scripts/power_sources.tcl
design = "designs/lut_slice_160.json"
patience = 3

[files]
synth = "build/lut_slice/synth.v"
def = "build/lut_slice/final.def"
gds = "build/lut_slice/final.gds"

# the slice testbench again, with a probe on every clock gate
[[extra_bench]]
top = "lut_slice_tb"
files = ["tb/clock_gate_watch.sv", "tb/clock_gate_probe.sv", "tb/lut_slice_tb.sv"]
plusargs = ["+slice_id=0 +clock_gates", "+slice_id=1 +clock_gates", "+slice_id=2 +clock_gates", "+slice_id=3 +clock_gates"]

[[mode]]
name = "func"
sdc = ["constraints/lut_slice_160.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lut_slice_160.shift.sdc"]

# table buffers, from the derived kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/kit/sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "build/kit/sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "build/kit/sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "build/kit/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# qualifier tables of the top, which the slice's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "build/kit/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
lib = { slow = "build/kit/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "build/kit/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# scan chains, stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in and scan_en unread; layout stitches the four chains and takes scan_en to every scan flop"

# port budgets: half the period to each side of a registered crossing, 0.1 ns hold
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.125]
output_ns = [-0.1, 3.125]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [-0.1, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

# reset entry
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1", "u_reset.u_sync.q"]
modes = ["func"]
reason = "The top's synchronized core reset is asserted asynchronously and released again through the slice's own two-flop synchronizer on clk, which retimes it for the band. scan_mode bypasses it, which only the test modes use."

[[allow]]
what = "unread_input"
names = ["rb_param_data[31]"]
reason = "Bit 31 of every qualifier table word is a spare bit of the register layout, which no qualifier field uses."

# registers that synthesis simplified on the values the grid walker gives
[[retimed]]
registers = ["u_convert.*"]
reason = "The hue conversion only ever sees source colors that are multiples of 64 or 1023, and synthesis simplifies the hue and sign registers on that knowledge, so they differ from the RTL for values that never occur. The equivalence tool proves the netlist equal to the RTL from reset (make equiv-lut_slice)."
