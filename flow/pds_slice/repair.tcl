# Repair of pds_slice on its extracted parasitics, repair session
# The database of the stage before is kept as it is, so that a change here
# reruns only this stage. This session repairs on the extracted parasitics
# and legalizes, and writes the repaired placement with its guides;
# repair_route.tcl routes it in a session of its own (see there).
# The route of the repair (REPAIR_ROUTE, mk/layout.mk) is one of two:
# - full (the default; releases 1.0 and 1.1, run 031): this session
#   extracts, and every signal wire goes, so that the next session routes
#   the whole design again;
# - incremental (release 1.2; failed in run 031): repair_extract.tcl has
#   extracted in a session of its own and written only the SPEF, this
#   session reads the routed database with it, and only the nets that the
#   edits changed lose their wires.
# The repair runs twice (mk/layout.mk): the repair stage on the routing
# stage's route (REPAIR_FROM route, REPAIR_STAGE repair), and the second
# repair stage on the repair stage's new route (repair, repair2), because
# the new route can break a limit that the old one kept (run 019).
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set repair_from $::env(REPAIR_FROM)
set repair_stage $::env(REPAIR_STAGE)
set repair_route $::env(REPAIR_ROUTE)
if {$repair_route ni {full incremental}} {
  error "repair: REPAIR_ROUTE is $repair_route, not full or incremental"
}
open_stage_corners $repair_from
puts "repair: $repair_stage from the $repair_from stage, [set_pin_dense_padding] pin-dense masters padded"
step_done open
set out_dir $build_dir/$repair_stage
file mkdir $out_dir

# Longest wire that the repair leaves to one driver (um)
# The placement's repair buffers each stripe net between the two stripe
# stages, about 200 um apart, with a BUFx3 at each end and about 170 um of
# wire between them. Those wires run through the stripe band beside the
# other 255, and the detailed route decides their layers: in run 019 the
# new route after the repair took net5242 from 244 to 343 ps of slew at SS
# (limit 320) and net4829 from 247 to 319 ps, while every other pin above
# 160 ps moved by 19% at most. A buffer in the middle of each such wire
# takes it out of reach of the limit.
set repair_max_wire_length 120

# Nets of the incremental route beside the changed ones
# In run 021's incremental route the detailed router's report ended with
# 101 markers, and a check of the written database in a new session
# (detailed_route with no iteration left to route) found 20, all between the
# tree's nets with a non-default rule and the rails. The same check finds
# 30 such markers on the routing stage's database, whose own route had
# ended with none: each lies on a pin via that the route drew with the
# default rule (TAPER in the DEF), which a session that reads the database
# judges with the net's rule. So a kept net with a rule starts the route
# with markers that its first iterations, which route only nets without a
# wire, can't clear, and the later ones tear it up. The 29 nets with a rule
# (the upper nets of the trees) therefore lose their wires and are routed
# afresh, as the routing stage routed them.
# Most other markers of run 021 lay at the pins of new cells, against kept
# wires that had passed over the place where the cell now stands (net14025
# at wire14033 against the M2 wire of lookup_q[15]). Such kept nets lose
# their wires too: every signal net with a guide on M1 to M3 over a new or
# resized cell (1,179 nets on run 021's repair, a scratch count).
proc repair_neighbour_nets {insts} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set ys [$grid getGridY]
  set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
  # Cell boxes by gcell row, so that each guide meets only its rows' cells
  set rows [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set row [expr {[$box yMin] / $pitch}]} {$row <= [$box yMax] / $pitch} {incr row} {
      dict lappend rows $row $entry
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {![reroute_signal_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      for {set row [expr {$y0 / $pitch}]} {$row <= $y1 / $pitch && !$hit} {incr row} {
        if {![dict exists $rows $row]} {
          continue
        }
        foreach cell [dict get $rows $row] {
          lassign $cell cx0 cy0 cx1 cy1
          if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
unset_case_analysis [get_ports scan_en]
set_wire_estimates
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_dont_use [get_lib_cells $repair_dont_use]

# The fill of the routing stage, with each flavor's own implant
set fills $fill_masters
foreach tag {R SL} {
  foreach master $fill_masters {
    lappend fills [string map [list _ASAP7_75t_L _ASAP7_75t_$tag] $master]
  }
}
set_thread_count 12
set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]

# Extracted parasitics
# The kit has one extraction rule set, used for both corners. For the
# incremental route, repair_extract.tcl wrote the SPEF (see there).
if {$repair_route eq "full"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/before_repair.spef
}
read_spef -corner slow $out_dir/before_repair.spef
read_spef -corner fast $out_dir/before_repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before_repair.rpt
step_done extraction

# Repair
# Global-route estimates missed some slews that extraction shows, so the
# repair runs once more on the extracted nets when extraction shows a miss.
# Fill goes back ahead of the new routes, for the same reason as before the
# first route.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set repair [expr {$misses > 0 || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $routed_hold_margin}]
puts "repair: $misses slew and capacitance misses after extraction, repair $repair"
if {$repair} {
  set snap [reroute_snapshot]
  remove_fillers
  global_route -start_incremental
  # The new wires are estimated by wire load models (EST-0027), so the
  # repair keeps small margins.
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $repair_max_wire_length
  # The next session routes every net again, which moves setup by a few
  # ps, so the setup margin is wider than at global route.
  repair_timing -setup -setup_margin 8 -repair_tns 100
  repair_hold_with_delay_cells $routed_hold_margin 5

  # Only new and resized cells move, so that the placement stays the one
  # that the global route and the first detailed route were made for.
  # They are placed with a site of padding on each side: in run 016's first
  # try, a new BUFx2 (wire13921) legalized against a kept NOR2x1 left a
  # marker between its output and the NOR2x1's input on M2 that two reroute
  # passes did not clear.
  set block [ord::get_db_block]
  set old_insts [dict get $snap insts]
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $old_insts $name] && [lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $inst
    }
  }
  puts "repair: [llength $moving] new or resized cells placed with padding: [lsort [lmap inst $moving {$inst getName}]]"
  # set_placement_padding takes timer instances only, so the database
  # instances go to the placer's own call.
  foreach inst $moving {
    dpl::set_padding_inst $inst $padding_sites $padding_sites
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $fills
  global_connect

  # With REPAIR_ROUTE full, every signal wire goes, and the next session
  # routes the whole design from the guides. In run 016 an incremental
  # reroute of the changed nets, in the session that had extracted, stopped
  # with a segmentation fault after a connectivity break on an untouched
  # port net (dose_out_data[13]), at 48 GB. In run 020 a reroute of six
  # changed nets, from a database written after extraction, counted 3.2
  # million markers in its first iteration: such a database reads back with
  # broken wires (see below).
  # With REPAIR_ROUTE incremental, only the nets that the edits changed
  # lose their wires: nets with new members, new nets, nets without a wire,
  # and the nets on every cell that moved, flipped or changed master. The
  # next session routes them from the new guides around the kept wires. In
  # run 021, the first of this form, none of the 307 changed nets had a wire
  # left by here: the edits and the incremental global route had dropped
  # them already.
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  if {$repair_route eq "full"} {
    set nets {}
    foreach net [$block getNets] {
      if {[reroute_signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  } else {
    set nets [reroute_changed_nets $snap {}]
    set changed [dict size $nets]
    set ruled 0
    foreach net [$block getNets] {
      if {[reroute_signal_net $net] && [$net getNonDefaultRule] ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr ruled
      }
    }
    set neighbours 0
    foreach net [repair_neighbour_nets $moving] {
      if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr neighbours
      }
    }
    puts "repair: $changed changed nets, $ruled more with a non-default rule, $neighbours more with guides over new or resized cells"
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "repair: wires of $destroyed signal nets removed for the $repair_route route"
  check_placement -verbose
  step_done repair
  write_db $out_dir/placed.odb
} else {
  # A database written after extract_parasitics reads back with broken
  # signal wires: run 020's repair stage database, extracted, written and
  # read again, is 288 MB against 316 MB, and the detailed router's check
  # finds 34,921 markers in a 20 x 20 um box where the database as routed
  # has 29 (run 020; the same check straight after extraction, before the
  # write, found 29). So the routed database passes on as its own file.
  file copy -force $build_dir/$repair_from/$design.odb $out_dir/placed.odb
}
