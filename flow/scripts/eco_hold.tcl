# Setup and hold recovery on the routed ECO by threshold flavor

source $::env(FLOW_DIR)/scripts/routed.tcl
source $::env(FLOW_DIR)/scripts/eco_timing.tcl
load_routed_stage 5_3_eco
proc refresh_eco_parasitics {} {
  read_spef $::env(BUILD_DIR)/5_3_eco.spef
}
refresh_eco_parasitics
report_corner_slack 5_3_eco

# Choose the port budgets' reference registers on the extracted wires
# The SDC's at_mean_arrival takes as each port budget's reference the register whose clock arrives nearest the mean,
# as timed when the SDC is read. The stages read it before the extracted wires, so the reference was chosen on the
# estimated clock wires: on the top's second build the final stage read +2.2 ps of setup at SS against a register
# clocked at 734.1 ps, where sign-off, reading its own extraction, took one at 747.7 ps and read -8.4 ps at
# axi_rdata[81]. Read again after the wires, the same database gave -10.0 ps. This stage therefore reads the SDC
# again, and then the wires once more, since a load that the SDC sets is timed wrongly until they are read again.
read_sdc $::env(SDC_FILE)
refresh_eco_parasitics
report_corner_slack 5_3_referenced
set setup_target 5.0

# Recover setup first
# eco_tune.tcl ends after 8 rounds, and a path that gains one faster cell a round can still be short of the target
# then: on the top, after the whole level was routed again, three endpoints of the flush counters behind bank 0's
# line bus were at -9.1 ps with four cells still in a slower flavor. Twelve more rounds run here, before the hold
# recovery, which keeps the setup target at each cell that it slows.
recover_setup 12 $setup_target 3.0 refresh_eco_parasitics eco_hold
report_corner_slack 5_4_setup

# Take the reset synchronizers' flops faster on a missed reset path
# pm_off_ack and pm_pwr_req fall from pm_rst_n within 400 ps through the sequencer's synchronizer, whose clear-to-output
# arc lies on that path. The setup recovery leaves registers alone, so a register that a path under the setup target
# passes through by its clear or preset pin takes a faster flavor here. The swaps are undone if the worst hold slack
# at either corner then falls under its value before them and under 3 ps.
set hold_before [expr {min([corner_slack SS min], [corner_slack FF min])}]
set trials {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
                -slack_max $setup_target] {
  set previous ""
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "" || $iterm eq "NULL"} {
      set previous ""
      continue
    }
    if {$previous ne "" && [$previous getInst] eq [$iterm getInst] && [$iterm isOutputSignal] &&
        [lsearch -exact {RESETN SETN} [[$previous getMTerm] getName]] >= 0} {
      set inst [$iterm getInst]
      if {[faster_master [[$inst getMaster] getName]] ne "NULL" && [lsearch -exact -index 0 $trials $inst] < 0} {
        lappend trials [list $inst [$inst getMaster]]
      }
    }
    set previous $iterm
  }
}
foreach trial $trials {
  lassign $trial inst master
  $inst swapMaster [faster_master [$master getName]]
  puts "eco_hold: [$inst getName] on a reset path from [$master getName] to [[$inst getMaster] getName]"
}
if {[llength $trials] > 0} {
  refresh_eco_parasitics
  if {min([corner_slack SS min], [corner_slack FF min]) < min($hold_before, 3.0)} {
    foreach trial $trials {
      lassign $trial inst master
      $inst swapMaster $master
    }
    refresh_eco_parasitics
    puts "eco_hold: reset path swaps undone for hold"
  }
}
report_corner_slack 5_4_reset

# Speed up the drivers of slow edges
# The full route's wires are judged for slew before its split and the stepped route after it, and that route moves
# other nets: on the top, the ECO's last extraction read 353.5 ps at a partition's scan input, against 320 ps, on
# a net whose split buffer drives it from the passage between two partitions. Each round takes every net with a
# load over 300 ps (sign-off read up to 15.5 ps more at FF than this flow on the scan enable leaves) and takes its
# driver one flavor faster (R to L to SL), which keeps the layout and every wire. The hold recovery below leaves
# those drivers as they are.
proc slow_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      lappend nets [list $net $driver $worst]
    }
  }
  return $nets
}
set slew_fixed [dict create]
for {set round 0} {$round < 3} {incr round} {
  set trials {}
  set left 0
  foreach entry [slow_nets 300.0] {
    lassign $entry net driver slew
    if {$driver eq "NULL" || [regexp {^clk} [$driver getName]] ||
        [faster_master [[$driver getMaster] getName]] eq "NULL" || [dict exists $slew_fixed [$driver getName]]} {
      puts [format "eco_hold: %s at %.1f ps has no driver that can take a faster flavor" [$net getName] $slew]
      incr left
      continue
    }
    dict set slew_fixed [$driver getName] 1
    lappend trials [list $driver [$driver getMaster]]
    puts [format "eco_hold: %s at %.1f ps, driver %s (%s) one flavor faster" [$net getName] $slew \
      [$driver getName] [[$driver getMaster] getName]]
  }
  if {[llength $trials] == 0} {
    break
  }
  foreach trial $trials {
    lassign $trial inst master
    $inst swapMaster [faster_master [$master getName]]
  }
  refresh_eco_parasitics
  puts "eco_hold: slew round $round, [llength $trials] drivers faster, $left nets without one"
}
puts "eco_hold: [llength [slow_nets 320.0]] nets over 320 ps after the slew rounds"
report_corner_slack 5_4_slew
# Recover hold by threshold flavor
# The hold mend before the route works to a margin (ECO_HOLD_MARGIN, in ps) over the SDC's hold uncertainty, since
# sign-off extracts the wires itself and flat timing reads the partitions' registers in place. Where an endpoint's
# hold-path inputs lack the setup slack for the smallest delay cell, the mend leaves it under that margin. Each round
# here takes every endpoint whose hold slack at SS or FF lies under the margin, and on its worst hold path the cell
# nearest the endpoint that can take a slower flavor (SL to L to R) and has 10 ps of setup slack over the target at
# its output. The wires are read again, and a swap is undone if its endpoint's hold slack did not improve or its
# output fell under the setup target. A slower flavor keeps the layout and every wire.
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
proc slower_master {master} {
  return [flavor_step $master {_SL _L _L _R}]
}

# The cells of a hold path that can take a slower flavor, nearest the endpoint first
# Clock tree cells are left as they are.
proc hold_path_cells {path} {
  set cells {}
  foreach pin [path_cell_pins $path output] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^clk} [$inst getName]] || [slower_master [[$inst getMaster] getName]] eq "NULL"} {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}

# A swap is kept if its endpoint's hold slack improved and its output kept the setup target.
proc gains_hold {trial} {
  global setup_target
  lassign $trial inst master output pin hold
  return [expr {[endpoint_hold_slack $pin] > $hold && [get_property $output slack_max] >= $setup_target}]
}

set hold_fixed $slew_fixed
set hold_steps 0
for {set round 0} {$round < 8} {incr round} {
  set endpoints [dict create]
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_target] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
        dict set endpoints $name [list $pin $slack [hold_path_cells $path]]
      }
    }
  }
  set chosen [dict create]
  set trials {}
  dict for {name entry} $endpoints {
    lassign $entry pin slack cells
    foreach cell $cells {
      lassign $cell inst output
      if {[dict exists $hold_fixed [$inst getName]] || [dict exists $chosen [$inst getName]]} {
        continue
      }
      if {[get_property $output slack_max] >= $setup_target + 10.0} {
        dict set chosen [$inst getName] 1
        lappend trials [list $inst [$inst getMaster] $output $pin [endpoint_hold_slack $pin]]
        break
      }
    }
  }
  if {[llength $trials] == 0} {
    break
  }
  lassign [swap_flavors $trials slower_master gains_hold refresh_eco_parasitics] kept undone_trials
  incr hold_steps [llength $kept]
  foreach trial $undone_trials {
    dict set hold_fixed [[lindex $trial 0] getName] 1
  }
  set undone [llength $undone_trials]
  puts "eco_hold: round $round swapped [llength $trials] cells, $undone undone"
}
puts "eco_hold: $hold_steps slower flavors kept for hold under $hold_target ps"

# Take the clock leaf of a register that still misses hold faster
# On an input port's hold path the delay cell and the input buffer can be at the slowest flavor already, so the rounds
# above leave the miss. The leaf buffer that clocks such an endpoint then takes a faster flavor, which clocks its
# registers a few picoseconds earlier. The swaps are undone unless each endpoint's hold slack improved, the worst hold
# at either corner did not fall, and setup at SS kept its value or the target.
set hold_before [expr {min([corner_slack SS min], [corner_slack FF min])}]
set setup_before [corner_slack SS max]
set trials {}
foreach corner {SS FF} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
                  -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set endpoint [sta::sta_to_db_pin $pin]
    if {$endpoint eq "" || $endpoint eq "NULL" || [[$endpoint getInst] findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_net [[[$endpoint getInst] findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    foreach iterm [$clock_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set leaf [$iterm getInst]
      set master [$leaf getMaster]
      if {[string match BUF* [$master getName]] && [faster_master [$master getName]] ne "NULL" &&
          [lsearch -exact -index 0 $trials $leaf] < 0} {
        lappend trials [list $leaf $master $pin [endpoint_hold_slack $pin]]
      }
    }
  }
}
foreach trial $trials {
  lassign $trial leaf master
  $leaf swapMaster [faster_master [$master getName]]
  puts "eco_hold: clock leaf [$leaf getName] from [$master getName] to [[$leaf getMaster] getName]"
}
if {[llength $trials] > 0} {
  refresh_eco_parasitics
  set improved 1
  foreach trial $trials {
    lassign $trial leaf master pin hold
    if {[endpoint_hold_slack $pin] <= $hold} {
      set improved 0
    }
  }
  if {!$improved || min([corner_slack SS min], [corner_slack FF min]) < $hold_before ||
      [corner_slack SS max] < min($setup_before, $setup_target)} {
    foreach trial $trials {
      lassign $trial leaf master
      $leaf swapMaster $master
    }
    refresh_eco_parasitics
    puts "eco_hold: clock leaf swaps undone"
  }
}
report_corner_slack 5_3_held
save_stage 5_4_hold
