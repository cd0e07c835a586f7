set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set root_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_4
set leaf_loads 6
set dout_buffer sg13g2_buf_4
# DOUT nets reaching further than this are buffered at the pin
set dout_reach 100.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers that a net reaches through a few gates
proc collecting_registers {net} {
  set found {}
  set front [list $net]
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach sink [$net getITerms] {
        if {[$sink getIoType] ne "INPUT"} continue
        set cell [$sink getInst]
        if {[[$cell getMaster] isSequential]} {
          lappend found $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

proc add_buffer {block master name input_net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::fixed_buffers $buffer
  return $net
}

# Left to repair, a select bit is buffered along its row of and-or gates as
# a chain of small cells, which missed setup by 0.5 ns once routed. Each
# select bit gets a fixed two-level tree instead. Every DOUT pin that faces
# away from its gates drives the long wire through a buffer, because the
# macro may drive 64 fF at most and the routes across the column reached 200.
set ::fixed_buffers {}
set select_nets {}
set dout_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    lassign [center $pin] pin_x pin_y
    foreach register [collecting_registers $net] {
      lassign [center [$register findITerm CLK]] x y
      if {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu > $dout_reach} {
        lappend dout_nets [list $pin $net]
        break
      }
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      foreach input [[$load getInst] getITerms] {
        set other [$input getNet]
        if {[$input getIoType] ne "INPUT" || $other eq "NULL" || $other eq $net} continue
        set driver [$other getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {![$master isBlock] && [$master isSequential]} {
          lappend select_nets $other
        }
      }
    }
  }
}
set select_nets [lsort -unique $select_nets]

# select trees
set root_master [$db findMaster $root_buffer]
set leaf_master [$db findMaster $leaf_buffer]
set count 0
foreach net $select_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm {*}[center $iterm]]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set leaves [expr {([llength $loads] + $leaf_loads - 1) / $leaf_loads}]
  if {$leaves < 2} continue

  set root_x 0.0
  set root_y 0.0
  set groups {}
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set first [expr {$leaf * [llength $loads] / $leaves}]
    set last [expr {($leaf + 1) * [llength $loads] / $leaves - 1}]
    set group [lrange $loads $first $last]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
    lappend groups [list $group $x $y]
    set root_x [expr {$root_x + $x / $leaves}]
    set root_y [expr {$root_y + $y / $leaves}]
  }

  foreach entry $groups {
    foreach load [lindex $entry 0] {
      [lindex $load 0] disconnect
    }
  }
  set trunk [add_buffer $block $root_master select_root_$count $net $root_x $root_y]
  set leaf 0
  foreach entry $groups {
    lassign $entry group x y
    set branch [add_buffer $block $leaf_master select_leaf_${count}_$leaf $trunk $x $y]
    foreach load $group {
      [lindex $load 0] connect $branch
    }
    incr leaf
  }
  incr count
}
utl::info FLW 961 "$count select nets buffered as two-level trees"

# DOUT buffers, just outside the macro edge
set dout_master [$db findMaster $dout_buffer]
set count 0
foreach entry $dout_nets {
  lassign $entry pin net
  lassign [center $pin] x y
  set macro_box [[$pin getInst] getBBox]
  set y [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + 6 * $dbu : [$macro_box yMin] - 6 * $dbu}]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  foreach load $loads {
    $load disconnect
  }
  set branch [add_buffer $block $dout_master dout_buffer_$count $net $x $y]
  foreach load $loads {
    $load connect $branch
  }
  incr count
}
utl::info FLW 962 "$count DOUT pins buffered at the macro edge"

# Port buffers are kept as well. The repairs rebuild logic up to a port and
# can leave the port on a bare gate, where sign-off wants a buffer.
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
}
utl::info FLW 963 "$count port buffers kept"

# kept as built by the repairs that follow
foreach buffer $::fixed_buffers {
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
