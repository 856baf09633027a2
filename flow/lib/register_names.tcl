# Unit-level names of the registers
# Synthesis names each register after the net that its output drives, as
# the RTL read flat does, and that net may belong to another unit (the
# reset synchronizer's second stage drives port_rst_n). Settings that pick
# registers by their unit, such as scan_keep_off, match the name that the
# register had in its unit instead; synthesis writes both names to
# synth/registers.txt, one register a line, "UNIT_NAME NETLIST_NAME".
proc register_unit_names {build_dir} {
  set path $build_dir/synth/registers.txt
  if {![file readable $path]} {
    error "register names: cannot read $path"
  }
  set names [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[llength [split $line " "]] != 2} {
      close $handle
      error "register names: unparsed line in $path: $line"
    }
    lassign [split $line " "] unit netlist
    dict set names $netlist $unit
  }
  close $handle
  if {[dict size $names] == 0} {
    error "register names: no registers in $path"
  }
  return $names
}

# The unit-level name of an instance, or its own name for a cell that is no
# register of synthesis
proc register_unit_name {names name} {
  if {[dict exists $names $name]} {
    return [dict get $names $name]
  }
  return $name
}
