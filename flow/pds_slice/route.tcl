# Detailed routing of pds_slice
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage grt
step_done open
set out_dir $build_dir/route
file mkdir $out_dir

# Fill before routing
# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled first and the router works around them.
# Each flavor's rows need fill of their own implant, so the settings' LVT
# list is repeated for RVT and SLVT.
set fills $fill_masters
foreach tag {R SL} {
  foreach master $fill_masters {
    lappend fills [string map [list _ASAP7_75t_L _ASAP7_75t_$tag] $master]
  }
}
filler_placement $fills
global_connect
check_placement -verbose
step_done fill

# Detailed routing is most of the run, so it gets more threads than the
# other stages. The count is fixed, because the result depends on it.
set_thread_count 12
set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
step_done detailed_route

check_antennas -report_file $out_dir/antennas.rpt
if {![design_is_routed]} {
  error "route: nets left unrouted"
}
report_design_area

save_stage route
