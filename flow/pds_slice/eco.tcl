# ECO on the routed pds_slice: port buffers, slew repair on extracted
# parasitics, and new routes for the nets that the router left with markers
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

# Where every cell stands before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Port buffers
# Sign-off wants a buffer or inverter between each switching port and the
# logic. The ports that meet any other cell directly are found by query.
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
  set port_net [get_nets [$net getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [get_pins -of_objects $port_net -filter "direction == input"]
    insert_buffer -buffer_cell $hold_buffer -net $port_net -load_pins $loads -buffer_name port_buffer_[llength $buffered]
  } else {
    insert_buffer -buffer_cell $hold_buffer -net $port_net -buffer_name port_buffer_[llength $buffered]
  }
  lappend buffered $name
}
puts "eco: [llength $buffered] port buffers: $buffered"
step_done port_buffers

# Slew repair
repair_design
step_done repair_design

detailed_placement
check_placement -verbose

# Fill before routing, as in the routing stage
set fills $fill_masters
foreach tag {R SL} {
  foreach master $fill_masters {
    lappend fills [string map [list _ASAP7_75t_L _ASAP7_75t_$tag] $master]
  }
}
filler_placement $fills
global_connect

# Nets with new or moved pins lose their wires and are routed again, as are
# the nets that the router left with markers.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set marked 0
set report [open $build_dir/route/drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
      incr marked
    }
  }
}
close $report
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again, $marked named by router markers"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
step_done global_route

set_thread_count 12
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 64 -verbose 1
step_done detailed_route

check_placement -verbose
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

save_stage eco
