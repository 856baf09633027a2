# Hand-off timing view of pds_slice for one corner (VIEW_CORNER: SS, TT or FF)
#
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views
file mkdir $out_dir

set_thread_count $threads
source $platform/liberty_suppressions.tcl
foreach lib [concat [flavor_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/$design.spef

# The clock ports get an ideal edge in place of the SDC's driving cell,
# which the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
set_input_transition 0 [get_ports {core_clk stripe_clk}]

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
