# Route guides kept aside while the detailed router works on a few nets

# The router routes only the nets that have guides, and it keeps the wires
# of the others as they are.
proc guides_take {nets} {
  set kept {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if {[llength $guides] > 0} {
      dict set kept [$net getName] $guides
    }
    $net clearGuides
  }
  return $kept
}

proc guides_give {kept} {
  set block [ord::get_db_block]
  dict for {name guides} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
}
