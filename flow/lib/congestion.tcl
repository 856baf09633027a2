# Global-route congestion of a stage's database, without saving the routes.
# The router writes its report file only where it finds overflow.

proc report_congestion {stage} {
  global build_dir signal_layers clock_layers
  open_stage $stage
  set_wire_estimates
  set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment M2-[lindex $signal_layers end] 0.25
  global_route -verbose -allow_congestion -congestion_report_file $build_dir/$stage/congestion.rpt
}
