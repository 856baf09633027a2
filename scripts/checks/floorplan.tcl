# Floorplan and scan targets on the placed database and the flow's settings
#
# Run from the project root: openroad -no_init -exit scripts/checks/floorplan.tcl
# FLOW_BUILD names another build folder, CHECK_STAGE another stage.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set failures 0

proc verdict {passed item figure} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $figure"
  if {!$passed} {
    incr ::failures
  }
}

foreach needed [list $build/floorplan/pds_slice.odb $build/$stage/pds_slice.odb $build/synth/registers.txt flow/pds_slice/setup.tcl] {
  if {![file exists $needed]} {
    verdict 0 inputs "missing $needed"
    exit 1
  }
}
source flow/pds_slice/setup.tcl
source flow/lib/register_names.tcl

# Targets of the specification
set spec_utilization 50.0
set utilization_tolerance 1.0
set aspect 2.2
set width_step 0.256
set m7_offset 0.016
set m7_pitch 0.064
set m7_every 4
set core_chains 8
set stripe_chains 2
set min_east_strip 14.0

read_db $build/$stage/pds_slice.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Outline
set width [$die dx]
set height [$die dy]
verdict [expr {$width % round($width_step * $dbu) == 0}] die_width \
  [format "%.3f um, %.4f steps of %.3f um" [microns $width] [expr {[microns $width] / $width_step}] $width_step]
set ratio [expr {double($width) / $height}]
verdict [expr {abs($ratio - $aspect) <= 0.001}] aspect [format "%.4f (target %.1f)" $ratio $aspect]

# Starting utilization, with one site of padding on each side of every
# cell with five or more signal pins, from the floorplan database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/floorplan/pds_slice.odb
set start_block [[$start_db getChip] getBlock]
set filled 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set inst_width [$master getWidth]
  if {[$master getType] eq "CORE" && [signal_pins $master] >= 5} {
    set inst_width [expr {$inst_width + 2 * [[$master getSite] getWidth]}]
  }
  set filled [expr {$filled + double($inst_width) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $filled / ([$start_core dx] * double([$start_core dy]))}]
verdict [expr {abs($utilization - $spec_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% with padding at the start (target %.0f%% within %.0f point)" \
    $utilization $spec_utilization $utilization_tolerance]

# Macros: orientation, place, halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_orient {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[plain_name $inst]:[$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [plain_name $inst]
  }
}
# Four stores and two kernel tables for each lane, with 3 to 5 lanes
set stores 0
set lanes {}
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {^u_(bin|dose)_store[01][./]} $name]} {
    incr stores
  } elseif {[regexp {lane\D*(\d+)\D*[./]u_table_[xy][./]} $name -> lane]} {
    dict incr lanes $lane
  }
}
set lane_count [dict size $lanes]
set whole [expr {[lsort -unique [dict values $lanes]] eq {2}}]
verdict [expr {$stores == 4 && $lane_count >= 3 && $lane_count <= 5 && $whole && [llength $macros] == 4 + 2 * $lane_count
               && ![llength $bad_orient] && ![llength $outside]}] macros \
  "[llength $macros] macros ($stores stores, tables of $lane_count lanes), orientations other than R0 or MY: [llength $bad_orient] $bad_orient, outside the core: [llength $outside]"

# The west store sits flush with the core edge. The east table column
# stands clear of the die edge, with a strip beside it long enough for its
# rows to get taps.
set left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set east_strip [microns [expr {[$core xMax] - $right}]]
verdict [expr {$left == [$core xMin] && $east_strip >= $min_east_strip}] macro_edges \
  [format "west macro %.3f um from the west core edge, east strip %.3f um (at least %.1f)" \
    [microns [expr {$left - [$core xMin]}]] $east_strip $min_east_strip]

lassign $macro_halo halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - round($halo_x * $dbu) && [$box xMin] < [$keep xMax] + round($halo_x * $dbu)
        && [$box yMax] > [$keep yMin] - round($halo_y * $dbu) && [$box yMin] < [$keep yMax] + round($halo_y * $dbu)} {
      incr intruders
    }
  }
}
verdict [expr {$halo_x > 0 && $halo_y > 0 && $intruders == 0}] macro_halo \
  "$intruders cells inside the $halo_x x $halo_y um halos"

# Pins by edge
set sides {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set position [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set position [$box yMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set position [$box xMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set position [$box xMin]
  } else {
    lappend unplaced $name
    continue
  }
  dict set sides $name [list $side $position $layer]
}
verdict [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] pins off the die edge [lrange $unplaced 0 4]"

set west {}
set east {}
set wrong {}
dict for {name place} $sides {
  lassign $place side position layer
  set expected {}
  switch -regexp -- $name {
    {^stripe_in_data} { set expected west }
    {^stripe_out_data} { set expected east }
    {^(shot_in_|core_clk|core_rst_n)} { set expected north }
    {^(dose_out_|stripe_clk|stripe_scan_)} { set expected south }
    {^(scan_en|scan_in|scan_out)} { set expected {north south} }
  }
  if {$side ni $expected} {
    lappend wrong "$name:$side"
  }
  if {$side eq "west"} {
    dict set west [string map {stripe_in_data ""} $name] [list $position $layer]
  } elseif {$side eq "east"} {
    dict set east [string map {stripe_out_data ""} $name] [list $position $layer]
  }
}
set mismatched 0
dict for {bit place} $west {
  if {![dict exists $east $bit] || [dict get $east $bit] ne $place} {
    incr mismatched
  }
}
verdict [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins on a wrong edge [lrange $wrong 0 5]"
verdict [expr {[dict size $west] == 256 && [dict size $east] == 256 && $mismatched == 0}] west_east \
  "[dict size $west] pins west, [dict size $east] east, $mismatched bits at unequal heights or layers"

set clock_place [dict get $sides stripe_clk]
set clock_x [expr {double([lindex $clock_place 1]) / $width}]
verdict [expr {[lindex $clock_place 0] eq "south" && $clock_x < 0.25}] stripe_clk \
  [format "on the %s edge at %.0f%% of the width from the west" [lindex $clock_place 0] [expr {100 * $clock_x}]]

# Scan chains, traced from each scan input through SI and QN
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [$inst findITerm CLK]
      } else {
        set inputs [lsearch -all -inline -not [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : ""}}] {}]
        if {[llength $inputs] == 1} {
          set next [lindex $inputs 0]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Scan inputs and output ports that a net reaches through buffers and
# inverters, which repair may have put on a chain net
proc chain_loads {net} {
  set flops {}
  set outputs {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend outputs [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $flops $outputs]
}

set chained {}
set chain_report {}
set chain_faults {}
set core_lengths {}
set stripe_lengths {}
set chain_names {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_names scan_in\[$chain\] scan_out\[$chain\] core_clk
}
for {set chain 0} {$chain < $stripe_chains} {incr chain} {
  lappend chain_names stripe_scan_in\[$chain\] stripe_scan_out\[$chain\] stripe_clk
}
foreach {input output clock} $chain_names {
  set term [$block findBTerm $input]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    lassign [chain_loads $net] next outputs
    if {$output in $outputs} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend chain_faults "$input loops"
      break
    }
    dict set chained [$flop getName] $input
    if {[clock_source [$flop findITerm CLK]] ne $clock} {
      lappend chain_faults "$input:[plain_name $flop] not on $clock"
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "$input does not reach $output"
  }
  if {$clock eq "core_clk"} {
    lappend core_lengths $length
  } else {
    lappend stripe_lengths $length
  }
  lappend chain_report "$input:$length"
}

set scan_flops 0
set unchained {}
set plain_flops {}
# The enable may pass a buffer tree on its way from the port
proc port_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set enable_source {}
set loose_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [plain_name $inst]
    }
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_source $net]} {
      dict set enable_source $net [port_source $net]
    }
    if {[dict get $enable_source $net] ne "scan_en"} {
      incr loose_enable
    }
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend plain_flops [plain_name $inst]
  }
}
# The synchronizer's stages by their names in the unit (the second stage
# is named after port_rst_n in the netlist)
set unit_names [register_unit_names $build]
set synchronizer {}
foreach flop $plain_flops {
  if {[string match u_reset.sync_q* [register_unit_name $unit_names $flop]]} {
    lappend synchronizer $flop
  }
}
set core_spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {![llength $chain_faults] && [llength $core_lengths] == $core_chains && [llength $stripe_lengths] == $stripe_chains}] \
  chains "[llength $core_lengths] core and [llength $stripe_lengths] stripe chains ($chain_report), faults: [lrange $chain_faults 0 4]"
verdict [expr {$core_spread <= 1 && [lsort -unique $stripe_lengths] eq {256}}] chain_lengths \
  "core chains within $core_spread flop, stripe chains [join $stripe_lengths {, }] flops"
verdict [expr {![llength $unchained] && $loose_enable == 0 && [llength $plain_flops] == 2 && [llength $synchronizer] == 2}] scan_flops \
  "$scan_flops scan flops, [llength $unchained] off the chains, $loose_enable with SE off scan_en, non-scan flops: $plain_flops"

# Routing layers
set signal_top [lindex $signal_layers end]
set clock_top [lindex $clock_layers end]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
verdict [expr {[lsearch $layer_order $signal_top] <= 6 && [lsearch $layer_order $clock_top] <= 6}] flow_layers \
  "signals $signal_layers, clocks $clock_layers in the flow settings"

set strap_layers {}
set high_pins {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr strap_layers "[[$box getTechLayer] getName]:[$box getWireShapeType]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > 6} {
        lappend high_pins [plain_name $bterm]
      }
    }
  }
}
set misplaced {}
dict for {key count} $strap_layers {
  lassign [split $key :] layer type
  if {($type eq "STRIPE" && $layer ni {M8 M9}) || ($type eq "FOLLOWPIN" && $layer ni {M1 M2})} {
    lappend misplaced $key
  }
}
set signal_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [lsearch $layer_order [[$shape getTechLayer] getName]] > 6} {
      incr signal_high
    }
  }
}
verdict [expr {![llength $misplaced] && ![llength $high_pins] && $signal_high == 0}] layers \
  "grid straps and rails [dict keys $strap_layers], misplaced: $misplaced, signal pins above M7: [llength $high_pins], signal wires above M7: $signal_high"

# Reserved M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [$box xMin] [$box xMax]
  }
}
set half [expr {[$m7 getWidth] / 2}]
set open 0
set tracks 0
for {set track 0} {1} {incr track $m7_every} {
  set center [expr {[$die xMin] + round(($m7_offset + $track * $m7_pitch) * $dbu)}]
  if {$center >= [$die xMax]} {
    break
  }
  incr tracks
  set low [expr {$center - $half}]
  if {![dict exists $blocked $low] || [dict get $blocked $low] < $center + $half} {
    incr open
  }
}
verdict [expr {$tracks > 0 && $open == 0}] reserved_m7 "$tracks reserved tracks, $open without a full-height obstruction"

if {$failures} {
  puts "FAIL floorplan: $failures items failed"
  exit 1
}
puts "PASS floorplan: every item passed"
