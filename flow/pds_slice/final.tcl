# Final views of pds_slice: database, DEF, netlist, SDC, SPEF and reports
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage_corners route
step_done open
set out_dir $build_dir/final
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
source $platform/setRC.tcl

# Views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_sdc -no_timestamp $out_dir/$design.sdc
step_done views

# Parasitics
# The kit has one extraction rule set, used for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef
step_done parasitics

# Reports
report_clock_skew -digits 1 > $out_dir/skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/hold.rpt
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
