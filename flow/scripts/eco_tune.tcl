# Setup recovery on the routed ECO by threshold flavor

# The ECO stage times its new cells before they have wires, and its route then costs setup: on the top the checked
# delay cells in front of the AXI input registers kept 5 ps of setup slack before the route and the routed top read
# -18.7 ps at SS on 27 of them (u_axi_rd/response_data[181]: the HB1xp67_R took 52.3 ps behind the slow slope of
# the HB4xp67_R before it, against 32 ps counted). This stage reads the routed database with its extracted wires
# and speeds up the paths short of setup by threshold flavor, which keeps every wire: each round takes the slowest
# cell of each failing path one flavor faster (R to L to SL), reads the wires again, and undoes a swap whose
# endpoint's hold slack at SS or FF fell under the floor or under its value before the swap. Swaps are then undone,
# last first, while either corner's worst hold slack lies below the floor and below its value before this stage.

source $::env(FLOW_DIR)/scripts/routed.tcl
source $::env(FLOW_DIR)/scripts/eco_timing.tcl
load_routed_stage 5_3_eco
proc refresh_eco_parasitics {} {
  read_spef $::env(BUILD_DIR)/5_3_eco.spef
}
refresh_eco_parasitics
report_corner_slack 5_3_routed

# Paths under 5 ps of setup slack are sped up, since sign-off extracts the wires itself and read up to 2.9 ps off
# this flow's timing on the top.
set setup_target 5.0
set hold_floor 3.0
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
  global hold_floor
  lassign $trial inst master pin hold
  return [expr {[endpoint_hold_slack $pin] >= min($hold, $hold_floor)}]
}

set hold_before [expr {min([corner_slack SS min], [corner_slack FF min])}]
set fixed [dict create]
set steps {}
for {set round 0} {$round < 8} {incr round} {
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
  lassign [swap_flavors $trials faster_master keeps_hold refresh_eco_parasitics] kept undone_trials
  foreach trial $kept {
    lappend steps [lrange $trial 0 1]
  }
  foreach trial $undone_trials {
    dict set fixed [[lindex $trial 0] getName] 1
  }
  set undone [llength $undone_trials]
  puts "eco_tune: round $round swapped [llength $trials] cells, $undone undone for hold"
}
set undone 0
foreach step [lreverse $steps] {
  if {min([corner_slack SS min], [corner_slack FF min]) >= min($hold_before, $hold_floor)} {
    break
  }
  lassign $step inst master
  $inst swapMaster $master
  refresh_eco_parasitics
  incr undone
}
puts "eco_tune: [llength $steps] flavor swaps kept, $undone undone for the worst hold"
report_corner_slack 5_3_tuned
save_stage 5_3_eco
