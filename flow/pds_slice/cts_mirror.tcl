# Clock trees of pds_slice, mirroring session
# cts.tcl builds the trees, repairs and legalizes, and writes the database
# before mirroring (unmirrored.odb; see there why). This session reads it
# with both corners and the same constraints and wire settings, mirrors,
# and saves the stage with its reports.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set out_dir $build_dir/cts
set_thread_count $threads
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out_dir/unmirrored.odb
puts "cts: [set_pin_dense_padding] pin-dense masters padded"
step_done open

optimize_mirroring
check_placement -verbose
global_connect
step_done detailed_placement

save_stage cts
check_stage_padding cts

# The constraints and wire settings of cts.tcl, for the reports. The SDC
# puts the port budgets on the tree's mean arrival as the timer sees it
# when the SDC is read, so the parasitics are estimated first.
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
unset_case_analysis [get_ports scan_en]

# Reports
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 1 > $out_dir/skew.rpt
report_clock_skew -scenes fast -digits 1 >> $out_dir/skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area > $out_dir/area.rpt
set handle [open $out_dir/summary.rpt w]
puts $handle "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $handle "clock_pins_over_${clock_max_slew}_ps [llength [clock_pins_over_slew $clock_max_slew]]"
puts $handle "slew_violations [sta::max_slew_violation_count]"
puts $handle "capacitance_violations [sta::max_capacitance_violation_count]"
close $handle
report_tns
report_wns
report_worst_slack -min
