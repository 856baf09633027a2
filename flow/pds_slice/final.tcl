# Final views of pds_slice: database, DEF, netlist, SDC, SPEF and reports
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage_corners eco
step_done open
set out_dir $build_dir/final
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
source $platform/setRC.tcl

# Leftover scan-out drivers
# Stitching moves each scan output port onto the last net of its chain. The
# RTL's constant driver of the port stays behind on a net of the port's name,
# which the netlist would show as a second driver of the port. That buffer
# and its tie cell drive nothing else, so they are removed and the sites
# are filled again with the masters already used for fill.
set block [ord::get_db_block]
set removed {}
foreach bterm [$block getBTerms] {
  set old [$block findNet [$bterm getName]]
  if {![string match *scan_out* [$bterm getName]] || $old eq "NULL" || $old eq [$bterm getNet]} {
    continue
  }
  set net $old
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set inputs [input_iterms $inst]
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
puts "final: [llength $removed] leftover scan-out drivers removed: $removed"
set fills {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    lappend fills $master
  }
}
filler_placement [lsort -unique $fills]

# Supply connections
# global_connect skips do-not-touch cells (ODB-0383), and the port buffers
# are marked so from global route on, so the port buffers that the
# global-route stage made had their supply pins on no net (28 pins in run
# 013's sign-off). The mark is lifted around the connection.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
check_placement -verbose
step_done scan_out_drivers

# Port net names
# The global-route stage buffers a bare port by moving the port onto a new
# net, so the logic's net keeps the port's name (scan_out[3] in run 013),
# and the netlist would show it as a second driver of the port. Such a net
# gets a name of its own; wires and connections stay as they are.
set renamed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set new_name ${name}_logic
    regsub -all {[\[\]]} $new_name _ new_name
    if {[$block findNet $new_name] ne "NULL"} {
      error "final: net $new_name exists already"
    }
    $net rename $new_name
    lappend renamed $name
  }
}
puts "final: [llength $renamed] nets with a port's name renamed: $renamed"
step_done port_nets

# Supply pins on the wide M9 straps
# pdngen makes pins of the M9 fingers only. The wide straps, drawn after it,
# become pins as well, so the chip's grid can land on them.
set pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDX] > [um $m9_finger_width]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
}
puts "final: $pins wide M9 straps made supply pins"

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
