include = "signoff/lut_slice.limits.toml"
design = "designs/lut_slice.json"
patience = 3

[files]
synth = "build/lut_slice/synth.v"
def = "build/lut_slice/final.def"
gds = "build/lut_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lut_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lut_slice.shift.sdc"]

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
