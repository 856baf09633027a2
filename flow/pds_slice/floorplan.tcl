# Floorplan of pds_slice
source flow/pds_slice/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
source flow/pds_slice/scan.tcl

# Netlist
read_kit
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]

# Scan flops
# They are swapped before the core is sized, because SDFH is larger than
# DFFHQN and is padded as a pin-dense cell.
swap_scan_flops

# Port buffers
# They go in before the stripe fences are sized, because the stripe's input
# buffers belong to stage 1. The scan ports get theirs after stitching.
set buffered [buffer_bare_ports $port_buffer]
puts "floorplan: [llength $buffered] port buffers"

# Macros by master and instance path
set stores {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_(bin|dose)_store(\d)[./]} $name -> kind index]} {
    dict set stores $kind$index $inst
  } elseif {[regexp {^(?:u_lane(\d+)|g_lane\[(\d+)\]\.u_lane)[./]u_table_([xy])[./]} $name -> plain generated axis]} {
    dict set tables "$plain$generated" $axis $inst
  } else {
    error "macro $name is not a store or a lane table"
  }
}
if {[lsort [dict keys $stores]] ne {bin0 bin1 dose0 dose1}} {
  error "stores found: [dict keys $stores]"
}
set lanes [lsort -integer [dict keys $tables]]
foreach lane $lanes {
  if {[lsort [dict keys [dict get $tables $lane]]] ne {x y}} {
    error "lane $lane has tables [dict keys [dict get $tables $lane]]"
  }
}
set store_master [[dict get $stores bin0] getMaster]
set table_master [[dict get $tables [lindex $lanes 0] x] getMaster]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set macro_columns [expr {4 + [llength $lanes]}]

# Outline
# The die is 2.2 times as wide as tall, with a width of whole 0.256 um steps
# (four M7 pitches), so the reserved tracks of abutted slices stay on one
# chip grid. We take the narrowest die whose core holds the cells with
# padding, the macros and an estimate of the taps at the target
# utilization, and never a wider one than the outline of RTL freeze. Rows
# cut by a macro column get two more endcaps each.
set filled [filled_area]
set tap_area [expr {$site_width * $row_height}]
set macro_rows [expr {($store_height + 2 * [lindex $macro_halo 1]) / $row_height}]
set steps [expr {int(sqrt($filled * $aspect / $target_utilization) / $die_width_step)}]
for {} {1} {incr steps} {
  set die_width [expr {$steps * $die_width_step}]
  set die_height [ord::dbu_to_microns [um [expr {$die_width / $aspect}]]]
  set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (2 + ceil($core_width / $tap_distance)) + 2 * $macro_rows * $macro_columns}]
  set utilization [expr {($filled + $taps * $tap_area) / ($core_width * $core_height)}]
  if {$utilization <= $target_utilization} {
    break
  }
}
if {$steps > $die_width_steps} {
  error "floorplan: $steps width steps needed, beyond the frozen outline of $die_width_steps"
}
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, estimated utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

# Channel widths
# Where macro backs face each other they stand two halos apart, so no row
# is left between them. The strip east of the last table column keeps that
# table off the die edge and is wide enough for its rows to get taps. The
# rest of the free width goes to the channels in proportion to the cell
# area of the logic in each.
proc in_unit {name prefixes} {
  foreach prefix $prefixes {
    foreach separator {/ .} {
      if {[string first "$prefix$separator" $name] == 0} {
        return 1
      }
    }
  }
  return 0
}

if {[llength $lanes] != 3} {
  error "the macro row is drawn for three lanes, found [llength $lanes]"
}
set group_area {}
dict for {group prefixes} $channel_groups {
  dict set group_area $group 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  dict for {group prefixes} $channel_groups {
    if {[in_unit $name $prefixes]} {
      dict set group_area $group [expr {[dict get $group_area $group] + \
        [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
}
set gap [expr {2 * [lindex $macro_halo 0]}]
set free_width [expr {$core_width - 4 * $store_width - [llength $lanes] * $table_width - $gap - $east_strip}]
set logic_area [tcl::mathop::+ {*}[dict values $group_area]]
set channel {}
dict for {group area} $group_area {
  dict set channel $group [expr {$logic_area > 0 ? max(0.1, $area / $logic_area) : 0.2}]
}
set share_sum [tcl::mathop::+ {*}[dict values $channel]]
dict for {group share} $channel {
  dict set channel $group [expr {$free_width * $share / $share_sum}]
  puts [format "floorplan: channel %-7s %6.2f um for %8.1f um2" $group [dict get $channel $group] [dict get $group_area $group]]
}

# Macro grid
# Origins sit on the site grid in x from the core edge, and in y on rows
# whose M4 tracks meet
# the macro pins (a multiple of 2.16 um, eight rows and 45 M4 pitches).
proc grid_x {x} {
  global core_left
  return [expr {$core_left + round(($x - $core_left) / 0.432) * 0.432}]
}

proc grid_y {y} {
  return [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
}

# Macro row
# The stores stand 84 um tall between the ingest band in the north and
# the egress and stripe band in the south, which gets two thirds of the
# height that is left. Each lane's tables stand one above the other, a
# halo apart, so the upper table's pins stay clear of the lower one.
set south_band [expr {max($stripe_band_height, 2.0 * ($core_height - $store_height) / 3)}]
set macro_bottom [grid_y [expr {$core_bottom + $south_band}]]
set upper_table [grid_y [expr {$macro_bottom + $table_height + [lindex $macro_halo 1]}]]
if {$upper_table + $table_height > $core_top - 2 * [lindex $macro_halo 1]} {
  error "core is too short for the macro row"
}

proc place_column {lane x orientation} {
  global tables macro_bottom upper_table
  place_macro -macro_name [[dict get $tables $lane y] getName] \
    -location [list [grid_x $x] $macro_bottom] -orientation $orientation
  place_macro -macro_name [[dict get $tables $lane x] getName] \
    -location [list [grid_x $x] $upper_table] -orientation $orientation
}

proc place_store {key x orientation} {
  global stores macro_bottom
  place_macro -macro_name [[dict get $stores $key] getName] \
    -location [list [grid_x $x] $macro_bottom] -orientation $orientation
}

# Columns, west to east
# R0 puts a macro's pins on its west side and MY on its east side. The
# dose stores face hazard and update in the middle, with the lanes against
# their backs, because the forwarding path from the dose ports to the lane
# operand registers has one cycle. Each lane's tables face its logic. The
# binned stores face gather at the west end.
set x $core_left
place_store bin0 $x MY
set x [expr {$x + $store_width + [dict get $channel gather]}]
place_store bin1 $x R0
set x [expr {$x + $store_width + $gap}]
place_column 1 $x MY
set x [expr {$x + $table_width + [dict get $channel lane1]}]
place_column 0 $x MY
set x [expr {$x + $table_width + [dict get $channel lane0]}]
place_store dose0 $x MY
set x [expr {$x + $store_width + [dict get $channel hazard]}]
place_store dose1 $x R0
set x [expr {$x + $store_width + [dict get $channel lane2]}]
place_column 2 $x R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Stripe fences
# Stage 1 sits at the west end of the stripe band and stage 2 at its east
# end, each with the inverters on its data and output pins. Each fence is
# sized for its cells with padding at the placement density.
set stages [stripe_stages stripe_clk]
set dense [pin_dense_masters]
set port_drivers [output_buffers]
foreach stage {1 2} side {west east} {
  set members {}
  set area 0.0
  foreach flop [dict get $stages $stage] {
    set cells [concat [list $flop] [data_buffers [$flop findITerm D]]]
    if {[dict exists $port_drivers $flop]} {
      set cells [concat $cells [dict get $port_drivers $flop]]
    }
    foreach inst $cells {
      lappend members $inst
      set master [$inst getMaster]
      set width [ord::dbu_to_microns [$master getWidth]]
      if {[$master getName] in $dense} {
        set width [expr {$width + 2 * $padding_sites * $site_width}]
      }
      set area [expr {$area + $width * $row_height}]
    }
  }
  set fence_width [expr {ceil($area / $place_density / $stripe_band_height / $site_width) * $site_width}]
  if {$side eq "west"} {
    set box [list $core_left $core_bottom [expr {$core_left + $fence_width}] [expr {$core_bottom + $stripe_band_height}]]
  } else {
    set box [list [expr {$core_right - $fence_width}] $core_bottom $core_right [expr {$core_bottom + $stripe_band_height}]]
  }
  set region [odb::dbRegion_create $block stripe_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  set group [odb::dbGroup_create $region stripe_stage$stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: stripe stage %d fence %.2f x %.2f um, %d cells" \
    $stage $fence_width $stripe_band_height [llength $members]]
}

# Pins
place_stripe_pins
pin_constraints
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:*

# Taps
# Rows stop at the macro halos, which keeps cells clear of the macro edges.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Reserved M7 tracks
# Every fourth M7 track from the die's left edge is blocked over the whole
# die, for supply shapes as well as signals.
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set x [um $m7_track_offset]} {$x < [$die xMax]} {incr x [um [expr {$m7_reserved_every * $m7_track_pitch}]]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved reserved M7 tracks blocked"

save_stage floorplan
