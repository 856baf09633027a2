# ECO of pds_slice on the routed database, first session: extraction and
# repair
# The repair stage judges the routing stage's extraction and then routes the
# whole design again, so the new route can break a limit that the old one
# kept (run 019: one 172 um net at 342.6 ps of slew at SS against 320).
# This stage judges the new route's own extraction. When it shows a slew or
# capacitance miss, negative setup slack or hold slack under the routed
# margin, it repairs, legalizes only the new and resized cells, and removes
# the wires of the nets that the edits changed; eco_route.tcl routes those
# nets alone, in a session of its own without timing libraries, and every
# other wire stays as routed. With nothing to repair, the database passes
# through unchanged.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage_corners repair
puts "eco: [set_pin_dense_padding] pin-dense masters padded"
step_done open
set out_dir $build_dir/eco
file mkdir $out_dir
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
unset_case_analysis [get_ports scan_en]
set_wire_estimates
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_dont_use [get_lib_cells $repair_dont_use]
set_thread_count 12
set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]

# Extracted parasitics of the repair stage's route
# The kit has one extraction rule set, used for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/before_eco.spef
read_spef -corner slow $out_dir/before_eco.spef
read_spef -corner fast $out_dir/before_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before_eco.rpt
step_done extraction

proc eco_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set misses [eco_misses]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "eco: $misses slew and capacitance misses, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
set edit [expr {$misses > 0 || $setup < 0 || $hold < $routed_hold_margin}]

if {$edit} {
  set snap [reroute_snapshot]
  remove_fillers
  global_route -start_incremental

  # Each repair runs only against a miss that it can see, so that the ECO
  # stays as small as the misses: a setup margin here would also rework
  # paths that pass. The new wires are estimated by wire load models
  # (EST-0027), so the slew and capacitance repair keeps the repair
  # stage's margins.
  if {$misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
    step_done repair_design
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -repair_tns 100
    step_done repair_timing
  }
  if {[sta::worst_slack -min] < $routed_hold_margin} {
    repair_hold_with_delay_cells $routed_hold_margin 5
    step_done repair_hold
  }

  # Only new and resized cells move, with a site of padding on each side,
  # as in the repair stage.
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
  puts "eco: [llength $moving] new or resized cells placed with padding: [lsort [lmap inst $moving {$inst getName}]]"
  foreach inst $moving {
    dpl::set_padding_inst $inst $padding_sites $padding_sites
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set fills $fill_masters
  foreach tag {R SL} {
    foreach master $fill_masters {
      lappend fills [string map [list _ASAP7_75t_L _ASAP7_75t_$tag] $master]
    }
  }
  filler_placement $fills
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

  # The changed nets lose their wires; the next session routes the signal
  # nets without a wire, and those alone.
  set nets [reroute_changed_nets $snap {}]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      error "eco: changed net $name has no route guides"
    }
  }
  puts "eco: wires of [dict size $nets] changed nets removed: [lsort [dict keys $nets]]"
  check_placement -verbose
  step_done edit

  # The repaired design on the same extraction, new nets estimated
  set after [eco_misses]
  puts "eco: after the edit $after slew and capacitance misses, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after_eco.rpt
}

write_db $out_dir/placed.odb
