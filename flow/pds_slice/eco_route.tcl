# ECO of pds_slice on the routed database, second session: incremental route
# The first session (eco.tcl) removed the wires of the nets that its edits
# changed. The detailed router keeps the wires that the database holds and
# routes the nets without one, every net keeping its guides. A first try
# that set the other nets' guides aside, as flow/lib/reroute.tcl does,
# had 1.9 million markers and 42 GB when it was stopped, 60% through the
# first iteration on run 019's database.
# This session loads no timing libraries, so that the detailed router has
# the memory that it has in the routing stage (run 016: an incremental
# reroute in a session with the parasitics loaded held 48 GB and stopped).
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set out_dir $build_dir/eco
read_db $out_dir/placed.odb
step_done open
set block [ord::get_db_block]

set unrouted {}
foreach net [$block getNets] {
  if {[reroute_signal_net $net] && [reroute_unrouted_net $net]} {
    lappend unrouted [$net getName]
  }
}
puts "eco: [llength $unrouted] signal nets without a wire: [lsort $unrouted]"
if {[llength $unrouted] > 0} {
  # The threads, layers and lanes of the repair stage's detailed route
  set_thread_count 12
  set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]
  set trunks [clock_trunk_nets]
  set lanes [trunk_lanes_add $trunks $trunk_lane_reach]
  puts "eco: $lanes trunk lane obstructions on M6 in the guides of [llength $trunks] trunk nets"
  detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
  step_done detailed_route
  set removed [trunk_lanes_remove]
  if {$removed != $lanes} {
    error "eco: $removed trunk lane obstructions removed of $lanes"
  }
}

check_antennas -report_file $out_dir/antennas.rpt
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
report_design_area
save_stage eco
