set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# The macro clock pins are taken off their gated nets while the tree is
# built, so that the tree balances the registers alone. They go back on
# through one buffer once it stands (cts_repair.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "[$inst getName]/A_CLK has no net"
  }
  dict lappend ::macro_clock_pins [$net getName] [$inst getName]
  $pin disconnect
}
utl::info FLW 942 "[dict size $::macro_clock_pins] macro clock nets held back from the tree"
