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

# Rails and M9 straps
# A via stack lands on M7 with one cut, so each M9 strap is narrow and
# centered between two reserved M7 tracks (on tracks with k = 2 mod 4).
# Wider straps would put the stack's M7 pads on a reserved track. Each net
# gets a group of narrow straps a reserved-track pitch apart, and the groups
# of VDD and VSS alternate. The straps carry the block's supply pins.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set reserved_pitch [expr {$m7_reserved_every * $m7_track_pitch}]
set free_center [expr {$m7_track_offset + $reserved_pitch / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first [expr {ceil(($core_left - $free_center) / $reserved_pitch)}]
for {set strap 0} {$strap < $m9_group} {incr strap} {
  set center [expr {$free_center + ($first + $strap) * $reserved_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$center - $m9_width / 2 - $core_left}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Macros
# M8 straps run over the macro rows only, where no rail lies beneath them,
# and tie the M9 straps together across each macro. Over rows they would
# block every rail stack under them. The macros' M4 supply pins get stacks
# to the M9 straps, like the rails. Cuts between M8 and M9 stand 0.114 um
# apart, because closer ones fail sign-off's GDS check.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [concat $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset $m8_offset
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build_dir/pdn/failed_vias.rpt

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
