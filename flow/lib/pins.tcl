# Pin sides by interface
#
# Slices abut west to east, so those edges carry only the stripe bus, bit
# for bit at the same heights. Everything else is on the north or south edge.

proc port_names {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [string first "$base\[" $name] == 0} {
      lappend found $name
    }
  }
  return $found
}

# Half the bus on M4 and half on M6, every other track, from the bottom of
# the stripe band
proc stripe_pin_heights {} {
  global stripe_band_height
  set block [ord::get_db_block]
  set bottom [expr {[[$block getCoreArea] yMin] + [um 0.5]}]
  set half [expr {[llength [port_names stripe_in_data]] / 2}]
  set heights {}
  foreach layer {M4 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [lsort -integer [$grid getGridY]]
    set start [lsearch -sorted -integer -bisect $tracks $bottom]
    for {set bit 0} {$bit < $half} {incr bit} {
      lappend heights [list $layer [lindex $tracks [expr {$start + 1 + 2 * $bit}]]]
    }
  }
  set top [tcl::mathfunc::max {*}[lmap height $heights {lindex $height 1}]]
  if {$top - [[$block getCoreArea] yMin] > [um $stripe_band_height]} {
    error "stripe pins reach above the stripe band"
  }
  return $heights
}

proc place_stripe_pins {} {
  set right [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set bit 0
  foreach height [stripe_pin_heights] {
    lassign $height layer y
    set size [list 0.240 [expr {$layer eq "M4" ? 0.024 : 0.032}]]
    set y [ord::dbu_to_microns $y]
    place_pin -pin_name "stripe_in_data\[$bit\]" -layer $layer -location [list 0 $y] \
      -pin_size $size -force_to_die_boundary
    place_pin -pin_name "stripe_out_data\[$bit\]" -layer $layer -location [list $right $y] \
      -pin_size $size -force_to_die_boundary
    incr bit
  }
}

proc pin_constraints {} {
  global core_chains
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set west_end [expr {0.1 * $width}]
  set east_start [expr {0.9 * $width}]
  set north_scan {}
  set south_scan {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {$chain < $core_chains / 2} {
      lappend north_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
      lappend south_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }

  # North: shot input, core clock and reset, half the core chains
  set_io_pin_constraint -region top:* -pin_names [concat \
    {shot_in_valid shot_in_ready core_clk core_rst_n scan_en} \
    [port_names shot_in_data] $north_scan]

  # South: dose output and the other core chains
  set_io_pin_constraint -region bottom:* -pin_names [concat \
    {dose_out_valid dose_out_ready} [port_names dose_out_data] $south_scan]

  # Stripe clock and chains, at their ends of the south edge
  set_io_pin_constraint -region bottom:0-$west_end \
    -pin_names {stripe_clk stripe_scan_in[0] stripe_scan_out[0]}
  set_io_pin_constraint -region bottom:$east_start-$width \
    -pin_names {stripe_scan_in[1] stripe_scan_out[1]}
}

# Port buffers
# Every switching port meets a buffer or an inverter, never logic, so the
# chip sees one known load or driver on it. A buffer on a stripe port joins
# the fence of the register that it serves.
proc buffer_bare_ports {master} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in {core_clk stripe_clk scan_en}} {
      continue
    }
    set bare 0
    set group NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set bare 1
      }
      if {[$inst getGroup] ne "NULL"} {
        set group [$inst getGroup]
      }
    }
    if {!$bare} {
      continue
    }
    set index [llength $buffered]
    set port_net [get_nets [$net getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [get_pins -of_objects $port_net -filter "direction == input"]
      insert_buffer -buffer_cell $master -net $port_net -load_pins $loads \
        -buffer_name port_buffer_$index -net_name port_net_$index
    } else {
      insert_buffer -buffer_cell $master -net $port_net \
        -buffer_name port_buffer_$index -net_name port_net_$index
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} {
      error "port $name meets no buffer after buffering"
    }
    if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
      $group addInst $buffer
    }
    lappend buffered $name
  }
  return $buffered
}
