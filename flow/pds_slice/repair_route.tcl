# Repair of pds_slice on its extracted parasitics, second session: route
# The first session (repair.tcl) wrote the repaired placement with every
# signal wire removed, or the routed database unchanged when extraction
# showed nothing to repair. This session loads no timing libraries, so the
# detailed route has the memory that it has in the routing stage.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set repair_stage $::env(REPAIR_STAGE)
set out_dir $build_dir/$repair_stage
read_db $out_dir/placed.odb
step_done open

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[reroute_signal_net $net] && [reroute_unrouted_net $net]} {
    incr unrouted
  }
}
puts "repair: $unrouted signal nets without a wire"
if {$unrouted > 0} {
  # The same threads and settings as the routing stage's detailed route
  set_thread_count 12
  set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]
  # The trunk guides come widened from the routing stage; the lanes are
  # drawn again around them (flow/lib/trunks.tcl).
  set trunks [clock_trunk_nets]
  set lanes [trunk_lanes_add $trunks $trunk_lane_reach]
  puts "repair: $lanes trunk lane obstructions on M6 in the guides of [llength $trunks] trunk nets"
  detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
  step_done detailed_route
  set removed [trunk_lanes_remove]
  if {$removed != $lanes} {
    error "repair: $removed trunk lane obstructions removed of $lanes"
  }
}

check_antennas -report_file $out_dir/antennas.rpt
if {![design_is_routed -verbose]} {
  error "repair: nets left unrouted"
}
report_design_area
save_stage $repair_stage
