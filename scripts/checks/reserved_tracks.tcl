# Shapes on the reserved M7 tracks
#
# M7 tracks sit at x = 0.016 + 0.064 k um from the die's left edge, and every
# track with k divisible by 4 is kept free for the chip. A shape is on such
# a track when it comes closer to the track's wire than the M7 spacing: 32 nm
# for a shape of minimum width, 72 nm for a wider one. Run from the project
# root: openroad -no_init -exit scripts/checks/reserved_tracks.tcl
# FLOW_BUILD names another build folder, CHECK_STAGE another stage (route).

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set database $build/$stage/pds_slice.odb

if {![file exists $database]} {
  puts "FAIL reserved_tracks: missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set offset [expr {round(0.016 * $dbu)}]
set pitch [expr {round(4 * 0.064 * $dbu)}]
set half [expr {[$m7 getWidth] / 2}]
set narrow [expr {[$m7 getWidth] + 1}]

set shapes 0
set hits {}
proc check_box {xmin xmax what} {
  global die offset pitch half narrow dbu shapes hits
  incr shapes
  set spacing [expr {$xmax - $xmin > $narrow ? round(0.072 * $dbu) : round(0.032 * $dbu)}]
  set first [expr {($xmin - $half - $spacing - [$die xMin] - $offset) / $pitch}]
  for {set track [expr {max(0, $first)}]} {1} {incr track} {
    set center [expr {[$die xMin] + $offset + $track * $pitch}]
    if {$center - $half - $spacing >= $xmax} {
      break
    }
    if {$xmax > $center - $half - $spacing && $xmin < $center + $half + $spacing} {
      lappend hits "$what at x [expr {double($xmin) / $dbu}]"
      return
    }
  }
}

proc via_boxes {via} {
  if {[$via getTechVia] ne "NULL"} {
    return [[$via getTechVia] getBoxes]
  }
  return [[$via getBlockVia] getBoxes]
}

# Supply and other special wires, vias included
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        foreach part [via_boxes $box] {
          if {[$part getTechLayer] eq $m7} {
            check_box [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}] "[$net getName] via"
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        check_box [$box xMin] [$box xMax] "[$net getName] [$box getWireShapeType]"
      }
    }
  }
}

# Signal wires
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        # The shape is the via's outline, so its origin follows from the bbox
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set origin [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $m7} {
            check_box [expr {$origin + [$part xMin]}] [expr {$origin + [$part xMax]}] "[$net getName] via"
          }
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        check_box [$shape xMin] [$shape xMax] "[$net getName] wire"
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        check_box [$box xMin] [$box xMax] "pin [$bterm getName]"
      }
    }
  }
}

# Cell and macro geometry: the kit has none on M7, and any would go unchecked
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set boxes [concat $boxes [$mpin getGeometry]]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m7} {
        puts "FAIL reserved_tracks: [$master getName] has M7 geometry, which this check does not read"
        exit 1
      }
    }
  }
}

set figure "[llength $hits] of $shapes M7 shapes on reserved tracks"
if {[llength $hits]} {
  puts "FAIL reserved_tracks: $figure, first [lrange $hits 0 4]"
  exit 1
}
puts "PASS reserved_tracks: $figure"
