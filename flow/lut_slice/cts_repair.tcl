set slice_dir [file dirname [info script]]
set macro_clock_buffer sg13g2_buf_8
set register_clock_buffer sg13g2_buf_2

# Each gate drives its three macro clock pins through one buffer, and the
# tree of its select and vertex registers through one more, so that the
# macros are clocked 0.3 to 0.5 ns ahead of those registers at the slow
# corner. The select stage needs that time.
set db [ord::get_db]
set block [ord::get_db_block]
dict for {net_name macros} $::macro_clock_pins {
  set root [$block findNet $net_name]
  set gate [[$root getFirstOutput] getInst]
  set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  lassign [$gate getLocation] x y

  # register branch
  set loads [lmap iterm [$root getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set branch [odb::dbNet_create $block ${name}_register_clk]
  $branch setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  set buffer [odb::dbInst_create $block [$db findMaster $register_clock_buffer] ${name}_register_clk_buf]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # macro branch
  set net [odb::dbNet_create $block ${name}_macro_clk]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_macro_clk_buf]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  foreach macro $macros {
    [[$block findInst $macro] findITerm A_CLK] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "[$buffer getName] drives A_CLK of [llength $macros] macros from [$gate getName]"
}
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set summary_file $::env(REPORTS_DIR)/4_cts_summary.rpt
source $slice_dir/summary.tcl
