# Incremental reroute of the nets that an edit changed

proc reroute_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc reroute_net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend members [list port [$bterm getName]]
  }
  return [lsort $members]
}

proc reroute_inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc reroute_snapshot {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[reroute_signal_net $net]} {
      dict set nets [$net getName] [reroute_net_members $net]
    }
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [reroute_inst_state $inst]
  }
  return [dict create nets $nets insts $insts]
}

# Detailed route of the given nets alone. It returns the nets that the
# router named in a failure, or an empty list when it finished.
proc reroute_detailed {nets out_dir iterations} {
  set block [ord::get_db_block]

  # The router routes only the nets that have guides, and keeps the wires of
  # the others, so the guides of the others are set aside meanwhile.
  set others {}
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} {
      lappend others $net
    }
  }
  set kept [guides_take $others]

  # The router prints broken nets on stdout, not through the logger, so
  # they are read back from the log file that stdout goes to.
  flush stdout
  if {[catch {file readlink /proc/[pid]/fd/1} log] || ![file isfile $log]} {
    set log ""
  }
  set start [expr {$log eq "" ? 0 : [file size $log]}]
  set status [catch {detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $iterations -verbose 1} message]
  guides_give $kept
  if {!$status} {
    return {}
  }
  puts "reroute: detailed_route stopped with $message"
  if {$log eq ""} {
    error "reroute: stdout is no file, so the failed nets are unknown"
  }
  flush stdout
  set handle [open $log]
  seek $handle $start
  set text [read $handle]
  close $handle

  set failed {}
  foreach {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    lappend failed [$block findNet $name]
  }
  foreach {match name} [regexp -all -inline {Error: (\S+) \d+ pin not visited} $text] {
    lappend failed [$block findNet $name]
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      lappend failed [$iterm getNet]
    } else {
      lappend failed [[$block findBTerm $pin] getNet]
    }
  }
  set failed [lsort -unique [lsearch -all -inline -not $failed NULL]]
  if {[llength $failed] == 0} {
    error "reroute: detailed_route failed and named no nets ($message)"
  }
  return $failed
}

# Signal nets named in the router's marker report, and the signal nets
# whose guides come within reach (um) of a marker
proc reroute_marker_nets {report reach} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [reroute_signal_net $net]} {
      dict set nets $name $net
    }
  }
  set boxes {}
  set number {-?[0-9.]+}
  foreach {match x0 y0 x1 y1} [regexp -all -inline "bbox = \\(($number), ($number)\\) - \\(($number), ($number)\\)" $text] {
    lappend boxes [list [um [expr {$x0 - $reach}]] [um [expr {$y0 - $reach}]] \
      [um [expr {$x1 + $reach}]] [um [expr {$y1 + $reach}]]]
  }
  set markers [regexp -all {violation type} $text]
  if {[llength $boxes] != $markers} {
    error "reroute: $markers markers but [llength $boxes] marker boxes in $report"
  }
  if {$reach > 0 && [llength $boxes] > 0} {
    foreach net [$block getNets] {
      if {[dict exists $nets [$net getName]] || ![reroute_signal_net $net] || [$net getWire] eq "NULL"} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach marker $boxes {
          lassign $marker x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            dict set nets [$net getName] $net
            break
          }
        }
        if {[dict exists $nets [$net getName]]} {
          break
        }
      }
    }
  }
  return [list $markers $nets]
}

# A signal net with two pins or more and no wire. repair_timing undoes a
# move that did not pay by building the net again under its old name, with
# the old members and no wire (run 015: 16 such nets after one VT swap).
proc reroute_unrouted_net {net} {
  if {[$net getWire] ne "NULL" || [$net isConnectedByAbutment]} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# Nets whose members changed, new nets, nets without a wire, the nets on
# cells that moved, flipped or changed master, and the extra nets
proc reroute_changed_nets {snapshot extra_nets} {
  set block [ord::get_db_block]
  set old_nets [dict get $snapshot nets]
  set old_insts [dict get $snapshot insts]

  set nets {}
  foreach net [$block getNets] {
    if {![reroute_signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [reroute_net_members $net]} {
      dict set nets $name $net
    }
  }
  set edited [dict size $nets]
  foreach net [$block getNets] {
    if {[reroute_signal_net $net] && ![dict exists $nets [$net getName]] && [reroute_unrouted_net $net]} {
      dict set nets [$net getName] $net
    }
  }
  set unrouted [expr {[dict size $nets] - $edited}]
  set edited [dict size $nets]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [reroute_inst_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [reroute_signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set moved [expr {[dict size $nets] - $edited}]
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: no net $name"
    }
    dict set nets $name $net
  }
  puts "reroute: [dict size $nets] nets to route, [expr {$edited - $unrouted}] with new members, $unrouted more without a wire, $moved more on changed cells"
  return $nets
}

# The caller has run remove_fillers and global_route -start_incremental
# before its edits, so that the global router has seen every change.
# A marker between a new wire and a kept one can't be fixed while the kept
# wire stays, and the router spends its iterations on it in vain. So each
# pass is short, and the next one takes up every net of the markers left,
# and the nets that the router named as broken, with their wires removed.
proc reroute_changed {snapshot out_dir {extra_nets {}}} {
  set nets [reroute_changed_nets $snapshot $extra_nets]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  set failed [reroute_detailed $nets $out_dir 16]
  set rerouted [dict keys $nets]

  # A marker against a supply shape leaves one net to route, and routing it
  # alone again gives the same wire (run 015: stripe_in_data[28] against a
  # VDD stack pad in passes 2 to 4), so each pass also takes up the signal
  # nets around the markers, in a wider reach each time.
  foreach pass {2 3 4} reach {1.0 3.0 6.0} {
    lassign [reroute_marker_nets $out_dir/drc.rpt $reach] markers retry
    foreach net $failed {
      dict set retry [$net getName] $net
    }
    puts "reroute: pass [expr {$pass - 1}] left $markers markers and [llength $failed] broken nets"
    if {$markers == 0 && [llength $failed] == 0} {
      break
    }
    if {[dict size $retry] == 0} {
      error "reroute: $markers markers on no signal net"
    }
    dict for {name net} $retry {
      if {[llength [$net getGuides]] == 0} {
        puts "reroute: net $name has no guides and keeps its wire"
        dict unset retry $name
      }
    }
    if {[dict size $retry] == 0} {
      break
    }
    puts "reroute: pass $pass routes [dict size $retry] nets again: [lsort [dict keys $retry]]"
    dict for {name net} $retry {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set failed [reroute_detailed $retry $out_dir 16]
    set rerouted [lsort -unique [concat $rerouted [dict keys $retry]]]
  }

  lassign [reroute_marker_nets $out_dir/drc.rpt 0] markers retry
  puts "reroute: [llength $rerouted] nets rerouted, $markers markers left"
  if {[llength $failed] > 0 || ![design_is_routed -verbose]} {
    error "reroute: nets left unrouted"
  }
}
