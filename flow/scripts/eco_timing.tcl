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

# Recover setup by threshold flavor
# Each round takes the slowest cell of each path under the setup target at SS one flavor faster (R to L to SL), reads
# the wires again with the proc refresh, and undoes a swap whose endpoint's hold slack at SS or FF fell under the
# floor and under its value before the swap. Swaps are then undone, last first, while either corner's worst hold
# slack lies below the floor and below its value before the recovery. A faster flavor keeps every wire. prefix
# starts each line of the log.
proc faster_master {master} {
  return [flavor_step $master {_R _L _L _SL}]
}

# The slowest cell on a path that can take a faster flavor
# Registers, clock gates and clock tree cells are left as they are, since they time other paths too.
proc slowest_swappable {path fixed} {
  set best ""
  set best_delay -1.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL"} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set delay [expr {$arrival - $previous}]
        if {![dict exists $fixed [$inst getName]] && [faster_master $master] ne "NULL" &&
            ![regexp {^(DFF|SDF|ICG|DLL)} $master] && ![regexp {^clk} [$inst getName]] && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
    }
    set previous $arrival
  }
  return $best
}

# A swap is kept unless its endpoint's hold slack fell under the floor and under its value before the swap.
proc keeps_hold {trial} {
  lassign $trial inst master pin hold
  return [expr {[endpoint_hold_slack $pin] >= min($hold, $::recover_hold_floor)}]
}

proc recover_setup {rounds setup_target hold_floor refresh prefix} {
  set ::recover_hold_floor $hold_floor
  set hold_before [expr {min([corner_slack SS min], [corner_slack FF min])}]
  set fixed [dict create]
  set steps {}
  for {set round 0} {$round < $rounds} {incr round} {
    # The paths are read before any other search, which frees them.
    set picks {}
    set chosen [dict create]
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $setup_target] {
      set inst [slowest_swappable $path $fixed]
      if {$inst eq "" || [dict exists $chosen [$inst getName]]} {
        continue
      }
      dict set chosen [$inst getName] 1
      lappend picks [list $inst [get_property $path endpoint]]
    }
    set trials {}
    foreach pick $picks {
      lassign $pick inst pin
      lappend trials [list $inst [$inst getMaster] $pin [endpoint_hold_slack $pin]]
    }
    if {[llength $trials] == 0} {
      break
    }
    lassign [swap_flavors $trials faster_master keeps_hold $refresh] kept undone_trials
    foreach trial $kept {
      lappend steps [lrange $trial 0 1]
    }
    foreach trial $undone_trials {
      dict set fixed [[lindex $trial 0] getName] 1
    }
    set undone [llength $undone_trials]
    puts "$prefix: round $round swapped [llength $trials] cells, $undone undone for hold"
  }
  set undone 0
  foreach step [lreverse $steps] {
    if {min([corner_slack SS min], [corner_slack FF min]) >= min($hold_before, $hold_floor)} {
      break
    }
    lassign $step inst master
    $inst swapMaster $master
    $refresh
    incr undone
  }
  puts "$prefix: [llength $steps] flavor swaps kept, $undone undone for the worst hold"
}
