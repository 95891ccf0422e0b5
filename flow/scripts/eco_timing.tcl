# Endpoint timing for the ECO stages

# Worst hold slack of one endpoint at SS and FF
# A search to one endpoint is quick on the top, where a search through a pin is not.
proc endpoint_hold_slack {pin} {
  set worst 1e9
  foreach corner {SS FF} {
    foreach path [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# The pins of one direction on a path, after its start, nearest the endpoint first
# Pins of hardened blocks, registers and clock gates are left out, since those cells time other paths too.
proc path_cell_pins {path direction} {
  set pins {}
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$first} {
      set first 0
      continue
    }
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL)} [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return [lreverse $pins]
}

# A cell's next threshold flavor along pairs of suffixes (from, to), or NULL where it has none
proc flavor_step {master pairs} {
  foreach {from to} $pairs {
    if {[string match *_ASAP7_75t$from $master]} {
      return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# Try one flavor swap on each of a set of cells
# Each trial is a list that starts with a cell and its master before the swap. The cells take the flavor that the
# proc step gives, the proc refresh reads the wires again, and each swap that the proc judge refuses (it takes the
# trial and returns 0) is undone. Returns the kept trials and the undone ones.
proc swap_flavors {trials step judge refresh} {
  foreach trial $trials {
    lassign $trial inst master
    $inst swapMaster [$step [$master getName]]
  }
  $refresh
  set kept {}
  set undone {}
  foreach trial $trials {
    if {[$judge $trial]} {
      lappend kept $trial
    } else {
      lassign $trial inst master
      $inst swapMaster $master
      lappend undone $trial
    }
  }
  if {[llength $undone] > 0} {
    $refresh
  }
  return [list $kept $undone]
}
