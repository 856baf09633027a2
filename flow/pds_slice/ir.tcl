# Static IR drop of the placed pds_slice, an estimate ahead of the clock tree
source flow/pds_slice/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set net_name $::env(IR_NET)
open_stage $stage
set out_dir $build_dir/$stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_sdc constraints/pds_slice.func.sdc

# Layer resistance
# The technology LEF has none. Wires take the platform's wire RC at minimum
# width, as sheet resistance, and M8 and M9 take M7's, which the platform
# leaves out. Cuts take the platform's via resistance.
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} [dict merge $sheet $cut] {
  [$tech findLayer $layer] setResistance $ohms
}

# Power
# Cells take the timer's power at its default activity. Each macro is set
# to the 4 mW that the specification assumes.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] $ir_macro_watts
  }
}

# Feed points
# Each net is solved in a session of its own, since the pins of the net
# are rewritten for the solver. The supply pins become plain wires, and
# the chip's feed points written by the power-grid stage become the only
# pins, so the solver feeds the net there alone. Each point is a box one
# rail pitch tall on its strap, because the solver takes a source only where
# the box holds a via of the strap, and the vias stand at the rails of the
# strap's net.
set handle [open $build_dir/pdn/power_sources.toml]
set sources [read $handle]
close $handle
set half [um [expr {$m9_finger_width / 2}]]
set reach [um $row_height]
set m9 [$tech findLayer M9]
set report [open $out_dir/ir_$net_name.rpt w]
set net [$block findNet $net_name]
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
if {![regexp "sources.$net_name = \\\[(.*?)\\\]\\s*\n" $sources -> points]} {
  error "ir: no feed points for $net_name"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set count 0
foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
  odb::dbBox_create $pin $m9 [expr {[um $x] - $half}] [expr {[um $y] - $reach}] [expr {[um $x] + $half}] [expr {[um $y] + $reach}]
  incr count
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $out_dir/ir_$net_name.csv
puts $report "$net_name feed_points $count"

# Worst drop from the voltage map
set handle [open $out_dir/ir_$net_name.csv]
gets $handle
set worst 0.0
set where {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] instance terminal layer x y volts
  set drop [expr {$net_name eq "VDD" ? $ir_supply_volts - $volts : $volts}]
  if {$drop > $worst} {
    set worst $drop
    set where [list $x $y]
  }
}
close $handle
puts $report [format "%s worst_drop_mv %.2f worst_drop_pct %.2f at %s" $net_name [expr {1000 * $worst}] \
  [expr {100 * $worst / $ir_supply_volts}] $where]
close $report
puts [exec cat $out_dir/ir_$net_name.rpt]
