# ECO on the routed pds_slice: port buffers, slew repair and the nets with
# router markers, routed again incrementally
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage_corners route
step_done open
set out_dir $build_dir/eco
file mkdir $out_dir
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]
set_dont_use [get_lib_cells $repair_dont_use]

# Extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/before.spef
read_spef -corner slow $out_dir/before.spef
read_spef -corner fast $out_dir/before.spef
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
step_done parasitics

# Nets with router markers
set marked {}
set report [open $build_dir/route/drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  if {[$block findNet $name] ne "NULL" && $name ni $marked} {
    lappend marked $name
  }
}
close $report
puts "eco: [llength $marked] nets with router markers: $marked"

set snapshot [reroute_snapshot]
remove_fillers
global_route -start_incremental
step_done snapshot

# Port buffers
# Sign-off wants a buffer or inverter between each switching port and the
# logic. The ports that meet any other cell directly are found by query.
# insert_buffer crashes without -buffer_name and -net_name.
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$bterm getName]
  if {$name in {core_clk stripe_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set index [llength $buffered]
  set port_net [get_nets [$net getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [get_pins -of_objects $port_net -filter "direction == input"]
    insert_buffer -buffer_cell $hold_buffer -net $port_net -load_pins $loads \
      -buffer_name port_buffer_$index -net_name port_net_$index
  } else {
    insert_buffer -buffer_cell $hold_buffer -net $port_net \
      -buffer_name port_buffer_$index -net_name port_net_$index
  }
  lappend buffered $name
}
puts "eco: [llength $buffered] port buffers: $buffered"
step_done port_buffers

# Slew repair
repair_design
step_done repair_design

# Legalization of new and resized cells
# Every other cell is locked, so that the rest of the routing stays valid.
# The padding applies to the moving cells alone. Later stages legalized
# without it, so about a thousand routed cells break it, and it is cleared
# again before the check and the fill.
set_pin_dense_padding
set old_insts [dict get $snapshot insts]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts $name]
      && [lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters [pin_dense_masters] -left 0 -right 0
check_placement -verbose
step_done legalize

# Fill, as in the routing stage
set fills $fill_masters
foreach tag {R SL} {
  foreach master $fill_masters {
    lappend fills [string map [list _ASAP7_75t_L _ASAP7_75t_$tag] $master]
  }
}
filler_placement $fills
global_connect

# Reroute
# The router's result depends on its thread count, so the count is fixed.
set_thread_count 6
reroute_changed $snapshot $out_dir $marked
step_done reroute

check_placement -verbose
check_antennas -report_file $out_dir/antennas.rpt

save_stage eco
