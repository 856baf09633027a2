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

# M8 straps
# Each rail gets an M8 strap of its own net right above it, drawn after
# the grid, because pdngen repairs horizontal M8 straps over horizontal
# rails as unconnected channels (PDN-0179). A rail's stacks pass through
# its own strap and join it there, while the other net's stacks pass
# beside it, so the straps need no cuts of their own. They stop short of
# the macro halos, where the macro straps take over.
set m8 [[ord::get_db_tech] findLayer M8]
set strap_half [um [expr {$m8_width / 2}]]
set strap_trim [um $m8_trim]
set straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail left right center
    if {$right - $left <= 2 * $strap_trim} {
      continue
    }
    odb::dbSBox_create $swire $m8 [expr {$left + $strap_trim}] [expr {$center - $strap_half}] \
      [expr {$right - $strap_trim}] [expr {$center + $strap_half}] STRIPE
    incr straps
  }
}
puts "pdn: $straps M8 straps over the rails"

# M8 straps over the macros
# Each M4 supply pin of a macro gets an M8 strap of its own net right above
# it, so the macro's stacks join the M8 as the rails' stacks do, and the wide
# M9 straps over the macro get cuts to the M8 there. Without them the wide
# straps over a macro meet M8 only beyond the macro row, and the drop in
# the channels beside the tables doubled (run 012).
set macro_straps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach mterm [[$inst getMaster] getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set center [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        odb::dbSBox_create $swire $m8 [expr {[$box xMin] + [$shape xMin]}] [expr {$center - $strap_half}] \
          [expr {[$box xMax] - [$shape xMin]}] [expr {$center + $strap_half}] STRIPE
        incr macro_straps
      }
    }
  }
}
puts "pdn: $macro_straps M8 straps over the macro supply pins"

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
      for {set cut 0} {$cut < $cuts} {incr cut} {
        odb::dbSBox_create $swire $via [expr {round($center + ($cut - ($cuts - 1) / 2.0) * $cut_pitch)}] $y STRIPE
      }
    }
  }
}
puts "pdn: $wide wide M9 straps"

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
