# ECO of pds_slice on the routed database, second session: incremental route
# The first session (eco.tcl) removed the wires of the nets that its edits
# changed. This session routes those nets alone, with every other wire kept,
# and loads no timing libraries, so that the detailed router has the memory
# that it has in the routing stage (run 016: an incremental reroute in a
# session with the parasitics loaded held 48 GB and stopped).
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set out_dir $build_dir/eco
read_db $out_dir/placed.odb
step_done open
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
  if {[reroute_signal_net $net] && [reroute_unrouted_net $net]} {
    dict set nets [$net getName] $net
  }
}
puts "eco: [dict size $nets] signal nets without a wire: [lsort [dict keys $nets]]"

if {[dict size $nets] > 0} {
  # The routing stage's threads and layers
  set_thread_count 12
  set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]

  # A marker between a new wire and a kept one can't be cleared while the
  # kept wire stays, so each pass is short, and the next one also takes up
  # the signal nets within a wider reach of the markers left, and the nets
  # that the router named as broken, with their wires removed.
  set failed [reroute_detailed $nets $out_dir 16]
  set rerouted [dict keys $nets]
  foreach pass {2 3 4} reach {1.0 3.0 6.0} {
    lassign [reroute_marker_nets $out_dir/drc.rpt $reach] markers retry
    foreach net $failed {
      dict set retry [$net getName] $net
    }
    puts "eco: pass [expr {$pass - 1}] left $markers markers and [llength $failed] broken nets"
    if {$markers == 0 && [llength $failed] == 0} {
      break
    }
    dict for {name net} $retry {
      if {[llength [$net getGuides]] == 0} {
        puts "eco: net $name has no guides and keeps its wire"
        dict unset retry $name
      }
    }
    if {[dict size $retry] == 0} {
      error "eco: $markers markers and [llength $failed] broken nets on no net that has guides"
    }
    puts "eco: pass $pass routes [dict size $retry] nets again: [lsort [dict keys $retry]]"
    dict for {name net} $retry {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set failed [reroute_detailed $retry $out_dir 16]
    set rerouted [lsort -unique [concat $rerouted [dict keys $retry]]]
  }
  step_done detailed_route

  lassign [reroute_marker_nets $out_dir/drc.rpt 0] markers retry
  # Markers left are for sign-off's drc to judge, as after the routing
  # stage; a broken net stops the stage.
  puts "eco: [llength $rerouted] nets routed, $markers markers left"
  if {[llength $failed] > 0} {
    error "eco: [llength $failed] broken nets left after the last pass: [lmap net $failed {$net getName}]"
  }
}

check_antennas -report_file $out_dir/antennas.rpt
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
report_design_area
save_stage eco
