set root [file normalize [file join [file dirname [info script]] ../..]]
set results $root/build/lut_slice/orfs/results/ihp-sg13g2/lut_slice/base

# sign-off and the pictures read DEF, not the flow's database
read_db $results/6_final.odb
write_def $root/build/lut_slice/final.def
