# Repair of pds_slice on its extracted parasitics, check session of the
# incremental route (REPAIR_ROUTE incremental, mk/layout.mk)
# The route session's own marker report does not describe the database that
# it writes: after run 021's second try it listed 101 markers; for 78 of
# them a source net has no shape on the marker's layer within 60 nm in the
# written database, where the routing stage's database has one (kept wires
# that the route had torn up and routed again; a scratch comparison of the
# DEFs), and none of the 101 is found by this check (run 024). So this
# session reads the written database afresh and lets the detailed router
# check it: with every net routed, one iteration routes nothing and only
# finds markers. It writes the DEF of the database first, and
# scripts/checks/route_markers.py then sorts the markers (mk/layout.mk).
# The database itself is not written here.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set repair_stage $::env(REPAIR_STAGE)
set out_dir $build_dir/$repair_stage
read_db $out_dir/$design.odb
step_done open
if {![design_is_routed -verbose]} {
  error "repair: nets left unrouted"
}
write_def $out_dir/check.def
step_done def

# The same threads and layers as the route session's detailed route
set_thread_count 12
set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]
file delete -force $out_dir/check.rpt
detailed_route -output_drc $out_dir/check.rpt -droute_end_iter 0 -verbose 1
if {![file isfile $out_dir/check.rpt]} {
  error "repair: the check wrote no marker report"
}
step_done check
