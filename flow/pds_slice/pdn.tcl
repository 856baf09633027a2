# Power grid of pds_slice
source flow/pds_slice/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
open_stage floorplan
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M9 fingers
# Via stacks land on M7 with one cut, centred between two reserved M7
# tracks (on tracks with k = 2 mod 4), so that no stack pad sits on a
# reserved track. Each supply gets, in every 5.12 um of width, a pair of
# narrow M9 fingers a reserved-track pitch apart, and the pairs of VDD and
# VSS alternate. Note that pdngen's offsets give a strap's centre line.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set reserved_pitch [expr {$m7_reserved_every * $m7_track_pitch}]
set free_center [expr {$m7_track_offset + $reserved_pitch / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first [expr {$free_center + ceil(($core_left - $free_center) / $reserved_pitch) * $reserved_pitch}]
foreach center [list $first [expr {$first + $reserved_pitch}]] {
  add_pdn_stripe -grid core -layer M9 -width $m9_finger_width -pitch $m9_pitch -starts_with POWER \
    -spacing [expr {$m9_pitch / 2 - $m9_finger_width}] -offset [expr {$center - $core_left}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Macros
# The macros' M4 supply pins get stacks to the M9 straps above, one cut a
# crossing, as the rails do.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1

pdngen -failed_via_report $build_dir/pdn/failed_vias.rpt

# Stack pads on M6
# pdngen encloses each stack's M5-M6 and M6-M7 cuts on M6 on all four
# sides and adds a DRCFILL patch for the minimum area: a pad 54 nm tall.
# Wider than 0.033 um, it asks 0.072 um of M6 spacing, so that no M6 track
# passed both a VDD and a VSS column of stacks, and the trunks on M6 jogged
# through M5 beside the columns (run 017 record). The pads take the shape
# of the kit's default vias instead, enclosed along M6 only: 46 x 32 nm for
# the M5-M6 cut and 70 x 32 nm for the M6-M7 cut, whose 0.00224 um2 meets
# the minimum area of 0.0021875 um2, and the patches go.
# A placed via keeps its outline, not its origin, so the vias whose outline
# the change widens are placed again at their origins: kept in place, the
# M6-M7 cut stood 8 nm east of its stack, and M7 bent at every stack
# (M7.AUX.3, 24,334 markers in run 018).
set placed_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [string match {via[56]_[67]_*} [[$box getBlockVia] getName]]} {
        lappend placed_vias [list $swire [$box getBlockVia] {*}[$box getViaXY] [$box getWireShapeType] $box]
      }
    }
  }
}
set stack_vias {}
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[string match via5_6_* [$via getName]]} {
    $params setXTopEnclosure [um $m6_pad_enclosure_m56]
    $params setYTopEnclosure 0
  } elseif {[string match via6_7_* [$via getName]]} {
    $params setXBottomEnclosure [um $m6_pad_enclosure_m67]
    $params setYBottomEnclosure 0
  } else {
    continue
  }
  $via setViaParams $params
  lappend stack_vias [$via getName]
}
set moved 0
set seen [dict create]
foreach placed $placed_vias {
  lassign $placed swire via x y type box
  if {[$box getViaXY] ne [list $x $y]} {
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $via $x $y $type
    incr moved
  }
}
set off 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [string match {via[56]_[67]_*} [[$box getBlockVia] getName]]} {
        dict incr seen [list {*}[$box getViaXY] [[$box getBlockVia] getName]]
      }
    }
  }
}
foreach placed $placed_vias {
  lassign $placed swire via x y
  if {![dict exists $seen [list $x $y [$via getName]]]} {
    incr off
  }
}
if {$off > 0} {
  error "pdn: $off stack vias off their origins"
}
puts "pdn: $moved of [llength $placed_vias] stack vias placed again at their origins"
set patches 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set gone {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "DRCFILL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend gone $box
      }
    }
    foreach box $gone {
      odb::dbSBox_destroy $box
      incr patches
    }
  }
}
puts "pdn: M6 pads of [llength $stack_vias] stack vias enclosed along M6 only ($stack_vias), $patches M6 patches removed"

# M8 straps
# Every rail position gets an M8 strap of the rail's net across the whole
# core, over the macros too, drawn after the grid, because pdngen repairs
# horizontal M8 straps over horizontal rails as unconnected channels
# (PDN-0179). A rail's stacks pass through its own strap and join it there,
# while the other net's stacks pass beside it. Over a macro the stacks stand
# on the macro's M4 supply pins, whose heights don't follow the rails, so a
# strap is cut where it would come nearer than m8_stack_clearance to a
# stack pad of the other net. Straps that run on across the macros join
# each channel to the M9 straps over its neighbours: with straps over the
# macro pins alone, the channel between D1 and T2 was fed only through M9
# from beyond the macro row, and VSS read 17.48% (run 012).
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]
set strap_half [um [expr {$m8_width / 2}]]
set strap_trim [um $m8_trim]
set clearance [um $m8_stack_clearance]
set shortest [um $m8_shortest]

# Rail heights of each net
set rail_rows {}
foreach net_name {VDD VSS} {
  set heights {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  dict set rail_rows $net_name [lsort -integer -unique $heights]
}

# Shapes on M8 of each net before the straps: pdngen's stack pads, as
# vias with M8 as a layer and as the pads that it adds for the minimum
# area
proc m8_shapes {net {with_vias 1}} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {!$with_vias} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {"M8" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
# (a via's box is its outline on all its layers, so the own net's pads are
# taken from the wires alone)
set pads [dict create]
set own_pads [dict create]
foreach net_name {VDD VSS} {
  dict set pads $net_name [m8_shapes [$block findNet $net_name]]
  dict set own_pads $net_name [m8_shapes [$block findNet $net_name] 0]
}

# What a strap piece can join: the M8 shapes of its own net's vias (their
# own boxes on M8, not the via's outline) and pads, found by row, and the
# wide M9 straps that it spans, where the crossing gets cuts (below). A
# piece that joins none of them would float: cut off between a core edge
# and a row of pads over a macro, 34 of them on VSS in run 014 (grid:
# connected/VSS). Such pieces are left out.
proc m8_via_rects {net} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M8"} {
          lappend rects [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  return $rects
}
set v89 [[ord::get_db_tech] findVia $m89_via]
set v89_reach 0
foreach box [$v89 getBoxes] {
  set v89_reach [expr {max($v89_reach, abs([$box yMin]), abs([$box yMax]))}]
}
set anchors [dict create]
set wide_spans [dict create]
foreach net_name {VDD VSS} shift [list $m9_wide_shift [expr {$m9_wide_shift + $m9_pitch / 2}]] {
  set heights [dict get $rail_rows $net_name]
  set rows [dict create]
  foreach rect [concat [m8_via_rects [$block findNet $net_name]] [dict get $own_pads $net_name]] {
    lassign $rect x0 y0 x1 y1
    set index [expr {max(0, [lsearch -bisect -integer $heights [expr {$y0 - $strap_half}]])}]
    for {} {$index < [llength $heights] && [lindex $heights $index] - $strap_half < $y1} {incr index} {
      if {[lindex $heights $index] + $strap_half > $y0} {
        dict lappend rows $index [list $x0 $x1]
      }
    }
  }
  dict set anchors $net_name $rows
  set spans {}
  set half [um [expr {$m9_wide_width / 2}]]
  for {set center [um [expr {$first + $shift}]]} {$center + $half < [$core xMax]} {incr center [um $m9_pitch]} {
    lappend spans [list [expr {$center - $half}] [expr {$center + $half}]]
  }
  dict set wide_spans $net_name $spans
}
proc m8_piece_joins {rows spans index y left right reach core} {
  if {[dict exists $rows $index]} {
    foreach anchor [dict get $rows $index] {
      if {[lindex $anchor 0] < $right && [lindex $anchor 1] > $left} {
        return 1
      }
    }
  }
  if {$y - $reach < [$core yMin] || $y + $reach > [$core yMax]} {
    return 0
  }
  foreach span $spans {
    if {$left <= [lindex $span 0] && $right >= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set floating 0

set pad_join [um $m8_pad_join]
set joined [dict create]
set straps 0
set cut_straps 0
foreach net_name {VDD VSS} other_name {VSS VDD} {
  set heights [dict get $rail_rows $net_name]
  # cuts of each strap, by its index in heights
  set cuts [dict create]
  foreach pad [dict get $pads $other_name] {
    lassign $pad x0 y0 x1 y1
    set low [expr {$y0 - $clearance - $strap_half}]
    set high [expr {$y1 + $clearance + $strap_half}]
    set index [expr {max(0, [lsearch -bisect -integer $heights [expr {int(floor($low))}]])}]
    for {} {$index < [llength $heights] && [lindex $heights $index] < $high} {incr index} {
      if {[lindex $heights $index] > $low} {
        dict lappend cuts $index [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
      }
    }
  }
  # A pad of the strap's own net that lies within the strap's height merges
  # with it. One that stands partly beyond it, or beside it nearer than the
  # clearance, would leave a step of a few nanometres in the merged shape or
  # a gap under the spacing rule (M8.L.1 and M8.S.1 over the lane tables,
  # run 013). Such pads stand in rows, a few nanometres apart, at the
  # macros' supply pins: each row of pads on one band of heights, with gaps
  # under m8_pad_join, is joined into one rectangle, and a strap that it
  # doesn't lie within is cut around it, as around the other net's pads.
  # The rectangle keeps its own stacks to M9.
  set rows [dict create]
  foreach pad [dict get $own_pads $net_name] {
    lassign $pad x0 y0 x1 y1
    set low [expr {$y0 - $clearance - $strap_half}]
    set high [expr {$y1 + $clearance + $strap_half}]
    set index [expr {max(0, [lsearch -bisect -integer $heights [expr {int(floor($low))}]])}]
    for {} {$index < [llength $heights] && [lindex $heights $index] < $high} {incr index} {
      if {[lindex $heights $index] > $low} {
        dict lappend rows [list $index $y0 $y1] [list $x0 $x1]
      }
    }
  }
  foreach key [dict keys $rows] {
    lassign $key index y0 y1
    set y [lindex $heights $index]
    set spans {}
    foreach span [lsort -integer -index 0 [dict get $rows $key]] {
      lassign $span x0 x1
      if {[llength $spans] > 0 && $x0 - [lindex $spans end 1] < $pad_join} {
        lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
      } else {
        lappend spans [list $x0 $x1]
      }
    }
    if {$y0 >= $y - $strap_half && $y1 <= $y + $strap_half} {
      continue
    }
    foreach span $spans {
      lassign $span x0 x1
      dict lappend cuts $index [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
      dict set joined [list $net_name $x0 $y0 $x1 $y1] 1
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set index 0
  foreach y $heights {
    set spans [list [list [expr {[$core xMin] + $strap_trim}] [expr {[$core xMax] - $strap_trim}]]]
    if {[dict exists $cuts $index]} {
      incr cut_straps
      foreach cut [lsort -integer -index 0 [dict get $cuts $index]] {
        lassign $cut cut_left cut_right
        set kept {}
        foreach span $spans {
          lassign $span left right
          if {$cut_right <= $left || $cut_left >= $right} {
            lappend kept $span
            continue
          }
          if {$cut_left > $left} {
            lappend kept [list $left $cut_left]
          }
          if {$cut_right < $right} {
            lappend kept [list $cut_right $right]
          }
        }
        set spans $kept
      }
    }
    foreach span $spans {
      lassign $span left right
      if {$right - $left < $shortest} {
        continue
      }
      if {![m8_piece_joins [dict get $anchors $net_name] [dict get $wide_spans $net_name] $index $y $left $right $v89_reach $core]} {
        incr floating
        continue
      }
      odb::dbSBox_create $swire $m8 $left [expr {$y - $strap_half}] $right [expr {$y + $strap_half}] STRIPE
      incr straps
    }
    incr index
  }
}
set joined_rows 0
foreach row [dict keys $joined] {
  set swire [odb::dbSWire_create [$block findNet [lindex $row 0]] ROUTED]
  odb::dbSBox_create $swire $m8 {*}[lrange $row 1 end] STRIPE
  incr joined_rows
}
puts "pdn: $straps M8 strap pieces at the rail heights, $cut_straps straps cut around stack pads, $joined_rows rows of own stack pads joined, $floating pieces left out that would join nothing"

# Wide M9 straps
# A wide strap of each net stands in every gap between two finger pairs,
# 0.7 um from the fingers, above the 0.5 um that M9 wants beside a strap
# this wide. The wide straps meet only the M8 straps, through a row of
# single cuts 0.114 um apart at each crossing, so no stack of theirs comes
# near M7. pdngen would drop them, because its stacks from the rails to
# them are blocked by the reserved tracks.
set m9 [[ord::get_db_tech] findLayer M9]
set via [[ord::get_db_tech] findVia $m89_via]
set core [$block getCoreArea]
set wide_half [um [expr {$m9_wide_width / 2}]]
set cut_pitch [um $m89_cut_pitch]
set cuts [expr {int(($m9_wide_width - 0.2) / $m89_cut_pitch) + 1}]
# A crossing gets cuts only where the cut's M9 enclosure lies within the
# wide strap, which ends at the core's edges: the lowest strap's cuts stood
# 20 nm below the strap's end (M9.L.1 at the south edge, run 013).
set via_reach 0
foreach box [$via getBoxes] {
  set via_reach [expr {max($via_reach, abs([$box yMin]), abs([$box yMax]))}]
}
set edge_crossings 0
set wide 0
foreach net_name {VDD VSS} shift [list $m9_wide_shift [expr {$m9_wide_shift + $m9_pitch / 2}]] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  for {set center [um [expr {$first + $shift}]]} {$center + $wide_half < [$core xMax]} {incr center [um $m9_pitch]} {
    odb::dbSBox_create $swire $m9 [expr {$center - $wide_half}] [$core yMin] [expr {$center + $wide_half}] [$core yMax] STRIPE
    incr wide
    foreach strap $straps {
      lassign $strap left right y
      if {$left > $center - $wide_half || $right < $center + $wide_half} {
        continue
      }
      if {$y - $via_reach < [$core yMin] || $y + $via_reach > [$core yMax]} {
        incr edge_crossings
        continue
      }
      for {set cut 0} {$cut < $cuts} {incr cut} {
        odb::dbSBox_create $swire $via [expr {round($center + ($cut - ($cuts - 1) / 2.0) * $cut_pitch)}] $y STRIPE
      }
    }
  }
}
puts "pdn: $wide wide M9 straps, $edge_crossings crossings at the core's edges left without cuts"

save_stage pdn

# IR feed points
# The chip feeds each supply from bumps on a 50 um grid, VDD and VSS offset
# by half a pitch in x, each over a 16 um pad. Every M9 strap of the net
# under a pad gets a point at the bump's height. The list goes to the
# sign-off configuration as power.sources.
set die [$block getDieArea]
set handle [open $build_dir/pdn/power_sources.toml w]
foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set points {}
  for {set y [expr {$bump_pitch / 2}]} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch / 2 + $shift}]} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) <= $bump_pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle
