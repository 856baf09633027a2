# Placement of pds_slice with ideal clocks
source flow/pds_slice/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
source flow/pds_slice/scan.tcl
open_stage pdn
step_done open
set out_dir $build_dir/place
file mkdir $out_dir

read_sdc constraints/pds_slice.func.sdc
set_wire_estimates
set_dont_use [get_lib_cells $place_dont_use]
puts "place: [set_pin_dense_padding] pin-dense masters padded"

# Global placement without pins, then chains and pins
global_placement -skip_io -density $place_density
step_done global_placement_skip_io
stitch_scan_chains
buffer_scan_enable
set buffered [buffer_bare_ports $port_buffer]
puts "place: [llength $buffered] port buffers: $buffered"
pin_constraints
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:*
step_done scan_and_pins

# Timing-driven global placement
# The critical nets are weighted once, at 30% overflow, because each
# weighting rebuffers every net and takes about half an hour at this size.
# CI places without timing (FLOW_PLACE_TIMING=0), and its checks do not
# depend on it.
if {$place_timing_driven} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow $place_reweight_overflow \
    -density $place_density
} else {
  global_placement -density $place_density
}
step_done global_placement

# Electrical repair
# Synthesis leaves one tie cell for each constant, so each tie load gets a
# tie cell of its own beside it before repair, which would otherwise
# buffer the tie nets.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect
step_done repair_design

# Detailed placement
# No optimize_mirroring, for the reason given in cts.tcl.
detailed_placement
check_placement -verbose
step_done detailed_placement

save_stage place

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area > $out_dir/area.rpt
set handle [open $out_dir/summary.rpt w]
puts $handle "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "hold_ps [format %.1f [sta::worst_slack -min]]"
close $handle
report_tns
report_wns
report_worst_slack -min
