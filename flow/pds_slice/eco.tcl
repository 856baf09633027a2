# ECO of pds_slice on the routed database: near-critical high-fanout nets
# split by location, edit session
# The second repair stage's database is kept as it is. This session
# extracts it, finds the nets with many loads spread over a wide box on
# paths that miss the setup margin, gives each such net one buffer per
# group of nearby loads, legalizes the new buffers alone, and writes the
# placement with every signal wire removed; repair_route.tcl
# (REPAIR_STAGE=eco) routes it in a session of its own, as it does for the
# repair stages.
# In run 031 every path that missed setup (SS, -44.1 ps) ran through net
# net13174: a BUFx16f drove 86 loads spread over 13 x 35 um, and its
# farthest pin read 243 ps of slew and 81 ps of wire delay, after which the
# OA211x2 that it fed took 103 ps. The next nets on near-critical paths
# were of the same kind (77, 80, 73 and 52 loads with 145 to 234 ps of slew
# at a pin). The repair stages had left them: their repair timed the nets
# that it edited with wire load models (EST-0027), and it split none of
# them. A net is split here by its loads' places alone, so that no timing
# estimate of a new wire decides anything; extraction of the new route
# (the final stage, sign-off) judges the result.
source flow/pds_slice/setup.tcl
source flow/pds_slice/setup_layout.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage_corners repair2
puts "eco: [set_pin_dense_padding] pin-dense masters padded"
step_done open
set out_dir $build_dir/eco
file mkdir $out_dir

# Nets on paths whose slack at SS is below this margin (ps) are candidates.
set eco_slack_margin 20
# A candidate is split when it has at least this many loads and their box
# has at least this half perimeter (um).
set eco_min_loads 24
set eco_min_span 20
# Loads per group, and the buffer of each group
set eco_group_loads 16
set eco_buffer BUFx6f_ASAP7_75t_L
# A group whose centre lies within this distance (um, Manhattan) of the
# driver stays on the driver's net without a buffer.
set eco_direct_reach 6

set ::clock_tree_built 1
read_sdc constraints/pds_slice.func.sdc
set_wire_estimates
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_thread_count 12
set_routing_layers -signal M2-[lindex $signal_layers end] -clock [join $trunk_layers -]

# Extracted parasitics, as in the repair stages
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/before_eco.spef
read_spef -corner slow $out_dir/before_eco.spef
read_spef -corner fast $out_dir/before_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
step_done extraction

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Candidate nets: the nets driven along each path below the margin, one
# path to each endpoint
proc eco_candidate_nets {margin} {
  set nets [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![string match *dbITerm* $iterm]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![reroute_signal_net $net] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set slack [$end slack]
      set name [$net getName]
      if {![dict exists $nets $name] || $slack < [lindex [dict get $nets $name] 1]} {
        dict set nets $name [list $net $slack]
      }
    }
  }
  puts "eco: [llength $ends] endpoints below $margin ps, [dict size $nets] nets on their paths"
  return $nets
}

# Loads of a net: every input pin on it, with its place in dbu
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# Groups of loads by place: k-means from seeds spread along the longer
# side of the loads' box, ten rounds, ties broken by load order, so that
# the same loads give the same groups.
proc eco_groups {loads count} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set load [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [list [lindex $load 1] [lindex $load 2]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      set best_distance -1
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [linsert [lindex $members $best] end $load]
    }
    set centres {}
    foreach group $members {
      if {[llength $group] == 0} {
        lappend centres {0 0}
        continue
      }
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    if {[llength [lindex $members $i]] > 0} {
      lappend groups [list [lindex $centres $i] [lindex $members $i]]
    }
  }
  return $groups
}

set candidates [eco_candidate_nets $eco_slack_margin]
set splits {}
dict for {name entry} $candidates {
  lassign $entry net slack
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver] || [[$driver getInst] isDoNotTouch] || [$net isDoNotTouch]} {
    continue
  }
  set loads [eco_loads $net]
  if {[llength $loads] < $eco_min_loads} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span < $eco_min_span} {
    continue
  }
  lappend splits [list $net $driver $loads $slack $span]
}
puts "eco: [llength $splits] nets to split"

set snap [reroute_snapshot]
set fills $fill_masters
foreach tag {R SL} {
  foreach master $fill_masters {
    lappend fills [string map [list _ASAP7_75t_L _ASAP7_75t_$tag] $master]
  }
}

if {[llength $splits] > 0} {
  remove_fillers
  global_route -start_incremental
  set master [[ord::get_db] findMaster $eco_buffer]
  set index 0
  set moving {}
  foreach split $splits {
    lassign $split net driver loads slack span
    set count [expr {int(ceil(double([llength $loads]) / $eco_group_loads))}]
    lassign [[$driver getInst] getLocation] dx dy
    set kept 0
    set buffered {}
    foreach group [eco_groups $loads $count] {
      lassign $group centre members
      lassign $centre cx cy
      if {abs($cx - $dx) + abs($cy - $dy) <= $eco_direct_reach * $dbu} {
        incr kept [llength $members]
        continue
      }
      set inst [odb::dbInst_create $block $master eco_split_$index]
      set new_net [odb::dbNet_create $block eco_split_net_$index]
      incr index
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      lappend moving $inst
      lappend buffered [llength $members]
    }
    puts [format "eco: %s (%s), slack %s ps, %d loads over %.1f um: %d kept on the driver, buffered groups of %s" \
      [$net getName] [[[$driver getInst] getMaster] getName] [sta::format_time $slack 1] [llength $loads] $span $kept [join $buffered ,]]
  }
  global_connect

  # Only the new buffers move, with a site of padding on each side, as in
  # the repair stages.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst $padding_sites $padding_sites
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $fills
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

  # Every signal wire goes, and the route session routes the whole design
  # from the guides, as REPAIR_ROUTE=full does in the repair stages.
  set destroyed 0
  foreach net [$block getNets] {
    if {[reroute_signal_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [llength $moving] buffers added; wires of $destroyed signal nets removed for the route"
  check_placement -verbose
  step_done eco
  write_db $out_dir/placed.odb
} else {
  # Nothing to split: the routed database passes on as its own file (a
  # database written after extraction reads back with broken wires, see
  # repair.tcl).
  file copy -force $build_dir/repair2/$design.odb $out_dir/placed.odb
}
