include = ["signoff/olivenite_lut.limits.toml", "signoff/olivenite_lut.sources.toml"]  # feed points from scripts/power_sources.tcl
design = "design.json"
patience = 3

[files]
synth = "build/olivenite_lut/synth.v"
def = "build/olivenite_lut/final.def"
gds = "build/olivenite_lut/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/olivenite_lut.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olivenite_lut.shift.sdc"]

# scan chains of the top, stitched through the slices
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched by location after the first global placement, and the layout rewires scan_out and the scan inputs of the slices, which the RTL ties low. A slice ignores its scan inputs while scan_en is low, so they are held at the RTL's value."

# scan ports in the functional mode, where scan_en is held low and the chains do
# not shift: the budgets of the other ports of their clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# crossings between clk and reg_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1", "u_core_reset.u_sync.q"]
modes = ["func"]
reason = "The core reset is asserted asynchronously and released through the two-flop reset synchronizer on clk. scan_mode bypasses it, which only the test modes use."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.u_sync.stage1", "u_port_reset.u_sync.q"]
modes = ["func"]
reason = "The register port reset is asserted asynchronously and released through the two-flop reset synchronizer on reg_clk. scan_mode bypasses it, which only the test modes use."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_core.acknowledge", "u_register_core.core_busy", "u_register_core.core_ready"]
reason = "Request, acknowledge, core busy and core ready are levels of the four-phase handshake between the register port and the core, each taken through a two-flop synchronizer in the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_addr", "u_register_port.hold_wdata"]
gated_by = ["u_register_core.u_request_sync.q"]
reason = "The holding registers are loaded when a request is accepted and stay unchanged until the core has acknowledged it. The core copies them in its first cycle of the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_register_core.read_data"]
gated_by = ["u_register_port.u_acknowledge_sync.q"]
reason = "The core writes its read data only while its acknowledge is low, in the cycle that raises it, and keeps both without reset until the synchronized request has fallen, so the data stay unchanged across a core reset until the register port has taken them into reg_rdata on the synchronized acknowledge."

# qualifier tables, from the derived kit
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "build/kit/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "build/kit/sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "build/kit/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "build/kit/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# table buffers inside the slices, from the derived kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/kit/sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "build/kit/sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "build/kit/sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "build/kit/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# hardened slice, four instances, judged beside the slice's own 150 MHz run
[[macro]]
name = "lut_slice"
lef = "build/lut_slice/views/lut_slice.lef"
gds = "build/lut_slice/final.gds"
lib = { slow = "build/lut_slice/views/lut_slice_slow.lib", typical = "build/lut_slice/views/lut_slice_typ.lib", fast = "build/lut_slice/views/lut_slice_fast.lib" }
report = "build/signoff/lut_slice/report.json"


# registers that synthesis merged or re-encoded
[[retimed]]
registers = ["u_delay.*", "u_product_sum.*"]
reason = "Synthesis merges lookup flags of the delay line that are equal from reset on and re-encodes the product sum's output registers, so these registers do not pair with the RTL one to one. The equivalence tool proves the netlist equal to the RTL from reset (make equiv-olivenite_lut)."

# faults of STATUS bit 6, planted in the RTL
[[fault]]
patch = "tests/faults/bypass_active_frame_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bypass_active_control.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bypass_active_table_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_bit6_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_reset_bypass_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_reset_held_in_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_accept_before_core_idle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_ready_with_table_reset.patch"
fails = "bench"
