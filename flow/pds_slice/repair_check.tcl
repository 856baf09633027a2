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
# The check runs twice, each in a session of its own (REPAIR_CHECK_RULE):
# - net: with each net's own rule, into check.rpt. Each pin via that the
#   route drew with the default rule (TAPER) on a net with a non-default
#   rule is judged with the net's rule here (31 markers in run 024);
# - default: with the non-default rules taken off every net in memory, so
#   that every shape, as drawn, is judged with the default rules, into
#   check_default.rpt, where route_markers.py wants no marker at all. This
#   measures the TAPER markers' gaps against the default spacing.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set repair_stage $::env(REPAIR_STAGE)
set rule $::env(REPAIR_CHECK_RULE)
set out_dir $build_dir/$repair_stage
read_db $out_dir/$design.odb
step_done open
if {![design_is_routed -verbose]} {
  error "repair: nets left unrouted"
}
if {$rule eq "net"} {
  set report $out_dir/check.rpt
  write_def $out_dir/check.def
  step_done def
} elseif {$rule eq "default"} {
  set report $out_dir/check_default.rpt
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  if {$ruled == 0} {
    error "repair: no net with a non-default rule to check with the default rule"
  }
  puts "repair: the non-default rules of $ruled nets taken off for the check (the database is not written)"
} else {
  error "repair: REPAIR_CHECK_RULE is $rule, not net or default"
}

# The same threads and layers as the route session's detailed route
set_thread_count 12
set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 0 -verbose 1
if {![file isfile $report]} {
  error "repair: the check wrote no marker report $report"
}
step_done check
