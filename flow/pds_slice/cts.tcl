# Clock trees of pds_slice, then setup and hold repair with propagated clocks
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage_corners place
puts "cts: [set_pin_dense_padding] pin-dense masters padded"
step_done open
set out_dir $build_dir/cts
file mkdir $out_dir

read_sdc constraints/pds_slice.func.sdc
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_dont_use [get_lib_cells $repair_dont_use]

# SRAMs off the tree
# The tree builder puts the macro clock pins on a tree of their own, which
# arrives well before the flops. They are taken off here and hung on the
# register tree of their own clock after the tree is built, each on its own
# buffer beside the nearest leaf buffer.
set macro_pins [macro_clock_pins]
foreach pin $macro_pins {
  lassign $pin iterm net
  puts "cts: [[$iterm getInst] getName]/clk on [$net getName]"
  $iterm disconnect
}

# The characterization limit is in seconds.
configure_cts_characterization -max_slew [expr {$clock_max_slew * 1e-12}]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
step_done clock_tree_synthesis

# Trunk spacing on M6
# The tree's non-default rules double the spacing of its upper nets on
# every layer. The routing stage draws trunk lanes on M6 (flow/lib/trunks.tcl):
# obstructions on the centre lines of the tracks that the rail stacks' pads
# block, one M6 pitch from the free tracks, so that a wire with double
# spacing can take no lane at all, and the nets with the rule left M6 for M4
# beside them (run 018 record). The rules keep double spacing on M7, where
# the trunks run along the stack columns, and take the layer's own spacing
# on M6.
set m6 [[ord::get_db_tech] findLayer M6]
set ndr_rules 0
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  [$rule getLayerRule $m6] setSpacing [$m6 getSpacing]
  incr ndr_rules
}
puts "cts: M6 spacing of $ndr_rules non-default rules set to [ord::dbu_to_microns [$m6 getSpacing]] um"

# SRAMs on the register tree
set index 0
foreach pin $macro_pins {
  lassign $pin iterm net
  set leaf [hang_macro_clock $iterm $net $macro_clock_buffer $index]
  puts "cts: [[$iterm getInst] getName]/clk to [$leaf getName]"
  incr index
}

# Propagated clocks
# Reading the SDC again puts the port budgets on the tree's mean arrival.
# The scan enable is left free, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# Sinks on branch nets
foreach pin [clock_pins_over_slew $clock_max_slew] {
  set slew [format %.1f [get_property $pin slew_max]]
  set leaf [move_to_nearest_leaf $pin]
  if {$leaf eq ""} {
    puts "cts: [get_full_name $pin] at $slew ps has no leaf buffer beside it"
  } else {
    puts "cts: [get_full_name $pin] at $slew ps to [$leaf getName]"
  }
}
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
step_done legalize_tree

# Timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step_done repair_setup
repair_hold_with_delay_cells $hold_margin 20
step_done repair_hold

# Legalization without optimize_mirroring
# optimize_mirroring visits the nets in the order of their addresses in the
# session's memory, so the same legalized database gave one of two
# mirrorings, in this session (run 025) and in a session of its own (run
# 026). The stage leaves the orientations as legalized.
detailed_placement

check_placement -verbose
global_connect
step_done detailed_placement

save_stage cts
check_stage_padding cts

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
