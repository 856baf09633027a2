# Scan insertion by odb
#
# The flow's scan_replace does not work on ASAP7, whose scan flops have
# other pins than the plain ones, so both steps are done here. SDFH has only
# QN, like DFFHQN, so the swap keeps the function: QN follows the inverse of
# D in func and the inverse of SI in shift. Every stage of a chain inverts,
# and a pattern shifted through N flops comes out inverted N times.

proc swap_scan_flops {} {
  global scan_keep_off build_dir
  set unit_names [register_unit_names $build_dir]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
      continue
    }
    set off 0
    set unit_name [register_unit_name $unit_names $name]
    foreach pattern $scan_keep_off {
      if {[string match $pattern $unit_name]} {
        set off 1
      }
    }
    if {$off} {
      lappend kept $name
      continue
    }

    # A new instance takes the name, because SDFH has more pins than DFFHQN
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  puts "scan: $swapped flops swapped, [llength $kept] kept off the chains: $kept"
  return $swapped
}

# Chain order inside a group: away from the pin edge in the west half and
# back toward it in the east half, in bands of a few rows.
proc chain_order {insts from_north} {
  set band [um 2.16]
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] \
          away [list 1 0] {
    set bands {}
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$from_north == $away} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach item $row {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# Groups of placed items ({item x y}) of at most limit each, split at the
# median across the longer side
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect [lrange $sorted $half end] $limit]]
}

# Buffers for groups of loads, each placed at its group's centre: a list of
# {buffer x y}
proc drive_groups {groups master prefix} {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# Scan enable tree
# scan_en reaches every scan flop and clock gate, over 12,000 pins in one
# net, and the timer's parasitic reduction on a net that size stalls repair
# for tens of minutes. Leaf buffers drive groups of nearby flops and clock
# gates, branch buffers drive groups of leaves, and one root buffer drives
# the branches, all placed by the flops' global placement. The port then
# drives the root alone, because repair leaves the port net alone while the
# func constraints hold scan_en constant (2.6 ns of slew in run 012).
proc buffer_scan_enable {} {
  global scan_leaf_loads scan_branch_loads scan_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $scan_buffer]
  set loads {}
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "SE" || ![regexp {^(SDFH|ICG)} $load_master]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set leaves [drive_groups [bisect $loads $scan_leaf_loads] $master scan_en_leaf]
  set branches [drive_groups [bisect $leaves $scan_branch_loads] $master scan_en_branch]
  set roots [drive_groups [list $branches] $master scan_en_root]
  set port_net [[$block findBTerm scan_en] getNet]
  foreach root $roots {
    [lindex $root 0] connect $port_net
  }
  puts "scan: scan_en drives [llength $roots] root, [llength $branches] branch and [llength $leaves] leaf buffers for [llength $loads] flops and clock gates"
}

proc connect_chain {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_term connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set out_term [$block findBTerm $scan_out]
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $net

  # The RTL drives each scan output with a constant through a buffer. Once
  # the port has moved to the chain, that buffer drives nothing, so it goes,
  # and so does every driver behind it that has no other load.
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc stitch_scan_chains {} {
  global core_chains
  set by_clock [registers_by_clock]
  set scan_flops {}
  dict for {clock insts} $by_clock {
    foreach inst $insts {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend scan_flops $clock $inst
      }
    }
  }

  # Core chains: scan_in[0..3] north, scan_in[4..7] south, each quarter by x
  set core [list]
  foreach inst [dict get $scan_flops core_clk] {
    lassign [$inst getLocation] x y
    lappend core [list $inst $x $y]
  }
  set core [lsort -integer -index 2 $core]
  set sides [split_even $core 2]
  set per_side [expr {$core_chains / 2}]
  set lengths {}
  foreach side_items $sides from_north {0 1} first_chain [list $per_side 0] {
    set side_items [lsort -integer -index 1 $side_items]
    set chain $first_chain
    foreach group [split_even $side_items $per_side] {
      set insts [lmap item $group {lindex $item 0}]
      connect_chain [chain_order $insts $from_north] "scan_in\[$chain\]" "scan_out\[$chain\]"
      lappend lengths "scan_in\[$chain\]:[llength $insts]"
      incr chain
    }
  }

  # Stripe chains: one for each stage, from the south edge
  set stages [stripe_stages stripe_clk]
  foreach stage {1 2} {
    set chain [expr {$stage - 1}]
    set insts [dict get $stages $stage]
    connect_chain [chain_order $insts 0] "stripe_scan_in\[$chain\]" "stripe_scan_out\[$chain\]"
    lappend lengths "stripe_scan_in\[$chain\]:[llength $insts]"
  }
  puts "scan: chains $lengths"
}
