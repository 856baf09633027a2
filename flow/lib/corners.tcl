# Two-corner sessions for the clock tree and later stages

proc open_stage_corners {stage} {
  global build_dir design slow_libs fast_libs threads platform
  set_thread_count $threads
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $build_dir/$stage/$design.odb
}

# Macro clock pins, by instance, with the net each one is on
proc macro_clock_pins {} {
  global macro_masters
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch $macro_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend pins [list $iterm [$iterm getNet]]
  }
  return $pins
}

# The leaf clock net whose driver lies nearest to a pin, among the nets
# that a clock buffer drives on the given root's tree, clock gates not
# passed
proc nearest_leaf_net {root_net iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance -1
  foreach net [clock_tree_nets $root_net] {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Every net below a clock root, through buffers and inverters. Clock gates
# start trees of their own.
proc clock_tree_nets {root_net} {
  set nets {}
  set todo [list $root_net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![string match BUF* $name] && ![string match INV* $name]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A macro clock pin on a buffer of its own, beside the pin, driven from the
# net that feeds the nearest register leaf buffer. The macro then sits one
# buffer below the same branch as the flops around it.
proc hang_macro_clock {iterm root_net master index} {
  set block [ord::get_db_block]
  set leaf [nearest_leaf_net $root_net $iterm]
  if {$leaf eq ""} {
    $iterm connect $root_net
    return $root_net
  }
  set leaf_buffer [[net_driver $leaf] getInst]
  set branch [[lindex [input_iterms $leaf_buffer] 0] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Register and macro clock pins whose slew exceeds the limit, in ps at the
# worst corner loaded
proc clock_pins_over_slew {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend found $pin
    }
  }
  return $found
}

# The tree builder can leave a sink on a branch net beside the leaf buffers
# that the branch drives, where the branch buffer's long wire gives it a
# slow edge. Such a pin moves to the output of the nearest of those leaf
# buffers, so that it arrives with the sinks of that leaf. The leaf net is
# returned, or an empty string when the net drives no leaf buffer.
proc move_to_nearest_leaf {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance -1
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getITerms]] < 2} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [$output getNet]
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
  }
  return $best
}

# Padding check on the saved database of a stage
# The check runs in a session of its own on the written database. On a
# failure the database is removed, so that make runs the stage again.
proc check_stage_padding {stage} {
  global build_dir design
  set database $build_dir/$stage/$design.odb
  set failed [catch {exec env FLOW_BUILD=$build_dir CHECK_STAGE=$stage \
    timeout 600 openroad -no_init -no_splash -exit scripts/checks/padding.tcl 2>@1} output]
  set verdict [lsearch -inline -regexp [split $output \n] {^(PASS|FAIL)}]
  if {$verdict eq ""} {
    set verdict "FAIL padding: no verdict"
  }
  puts "$stage: $verdict"
  if {$failed || ![string match PASS* $verdict]} {
    file delete $database
    error "$stage: padding check failed, $database removed"
  }
}

# Hold repair with the platform's delay cells alone
# The repair picks its buffer from the cells left free, and with the
# buffers free it takes BUFx2, which gives about a third of the delay of a
# delay cell for the same number of cells and nets. The buffers are
# therefore barred for the hold repair, and the stage's dont-use list comes
# back afterwards.
# A port whose loads are all kept buffers is kept too during the repair:
# the repair otherwise tries a delay cell between the port and its buffer,
# finds no load that it may move, and stops the stage (RSZ-3009 on
# shot_in_data[124], run 015's first try).
proc repair_hold_with_delay_cells {margin buffer_percent} {
  global hold_delay_cells repair_dont_use
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        set buffered 0
      }
    }
    if {$buffered} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  set_dont_use [get_lib_cells BUF*]
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  foreach net $kept {
    $net setDoNotTouch 0
  }
  unset_dont_use [get_lib_cells BUF*]
  set_dont_use [get_lib_cells $repair_dont_use]
  set_dont_use [get_lib_cells $hold_delay_cells]
}
