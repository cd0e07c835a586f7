include = "signoff/olivenite_lut.limits.toml"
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

# hardened slice, four instances
[[macro]]
name = "lut_slice"
lef = "build/lut_slice/views/lut_slice.lef"
gds = "build/lut_slice/final.gds"
lib = { slow = "build/lut_slice/views/lut_slice_slow.lib", typical = "build/lut_slice/views/lut_slice_typ.lib", fast = "build/lut_slice/views/lut_slice_fast.lib" }

