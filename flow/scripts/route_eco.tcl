# Timing ECO on the routed database

source $::env(FLOW_DIR)/scripts/routed.tcl
source $::env(FLOW_DIR)/scripts/mend_hold.tcl
source $::env(FLOW_DIR)/scripts/eco_timing.tcl
load_routed_stage 5_2_route
set block [ord::get_db_block]
set start [clock seconds]

# Time the extracted wires
# extract_parasitics rewrites the wires of every net in the database (its RC ordering drops the router's patches),
# and a detailed route after it found over 550,000 violations. The wires are therefore extracted in a second
# session from a saved database, and this one keeps them as routed.
proc extract_in_session {stage} {
  set commands [list \
    "source $::env(FLOW_DIR)/scripts/common.tcl" \
    "read_db $::env(BUILD_DIR)/$stage.odb" \
    "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules" \
    "write_spef $::env(BUILD_DIR)/$stage.spef"]
  exec openroad -threads [ord::thread_count] -no_splash -exit << [join $commands \n] >@ stdout 2>@ stderr
  set ::routed_spef $::env(BUILD_DIR)/$stage.spef
  read_spef $::routed_spef
}
extract_in_session 5_2_route
report_corner_slack 5_2_route

# Restore the extracted wires after the netlist changes
# Swapping a cell's master drops the parasitics of every net on its pins, and so does moving a pin to a new net:
# on the partition's tree stage a delay cell swapped to another flavor and back read 17.9 ps of hold at FF where it
# had read 20.9 ps, with no wire left on its input net. Each change below is therefore timed after the extracted
# wires are read again. A net that the ECO created has no extracted wire and is timed on its pins alone.
proc refresh_routed_parasitics {} {
  read_spef $::routed_spef
}

# Take late clock leaves from an earlier branch
# ECO_CLOCK_MOVES lists pairs leaf:driver, each a clock buffer whose input moves to the output net of a buffer higher
# in the same tree. On the top the tree ran from clkbuf_1_0_1_core_clk_regs, 5 um from the read unit's leaf
# clkbuf_leaf_124_core_clk_regs, east to clkbuf_3_3_1 and clkbuf_4_6__f at x = 443 um and 435 um and back west
# through two long-wire buffers (max_length12667, wire12666), 60.6 ps at SS. The leaf's 16 registers, six of them
# port registers of axi_rid, took the clock 85.6 ps after the mean of all registers on the routed wires, and
# sign-off read 71.2 ps of port skew against 50 ps on the previous layout. Driven from clkbuf_3_3_1, placement
# estimates put them 12.9 ps after the mean (42.7 ps from clkbuf_4_6__f). The moved nets lose their wires and are
# routed again in the full route below, which every pair needs.
set clock_moved [dict create]
if {[info exists ::env(ECO_CLOCK_MOVES)] && [llength $::env(ECO_CLOCK_MOVES)] > 0} {
  if {!([info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE))} {
    error "eco: ECO_CLOCK_MOVES needs ECO_FULL_ROUTE, which routes the moved clock nets again"
  }
  foreach move $::env(ECO_CLOCK_MOVES) {
    lassign [split $move :] leaf_name driver_name
    set leaf [$block findInst $leaf_name]
    set driver [$block findInst $driver_name]
    if {$leaf eq "NULL" || $driver eq "NULL"} {
      error "eco: clock move $move names a cell that the database lacks"
    }
    set input [$leaf findITerm A]
    set old [$input getNet]
    set new [[$driver findITerm Y] getNet]
    if {[$old getSigType] ne "CLOCK" || [$new getSigType] ne "CLOCK"} {
      error "eco: clock move $move joins a net that is not a clock net"
    }
    $input disconnect
    $input connect $new
    dict set clock_moved [$old getName] $old
    dict set clock_moved [$new getName] $new
    puts "eco: clock leaf $leaf_name moved from [$old getName] to [$new getName]"
  }
  refresh_routed_parasitics
  report_corner_slack 5_3_clock_moved
}

# Record every cell's master and place, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_places {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
proc signal_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}
set cells_before [cell_places]
set pins_before [signal_pins]

# Split the nets whose routed wires slow their edges
# The global route's estimate read 220 ps at the far loads of a 98-load enable in the partition's miss tracker,
# which its routed wires take to 306 ps at SS here and to 330.4 ps at FF in sign-off, against 320 ps. Every net
# whose extracted slew passes a threshold at a load (250 ps on the wires of the route before the ECO) has its loads
# cut in halves along the longer side of their box until each part holds at most 24, and each part gets a buffer
# at its centre. The driver then sees only the buffers' inputs.
# Where a pin lies: a partition's pin can lie 140 um from the instance's origin, so the split works from pin places.
# On the top a split buffer set midway to the first partition's origin drove that partition's scan input at its
# north-east corner over 150 um of wire, and the ECO's extraction read 353.5 ps there.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco: no place found for the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_point $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [pin_point $load] $axis] $load]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [load_groups [lrange $sorted $half end] $size]]
}

# A net with up to 24 loads gets one buffer midway between its driver and its loads' centre instead: on the top a
# BUFx3 at x = 560 um drove the fourth partition's scan input 111 um away on one wire, and sign-off read 354 ps of
# transition at the pin.
set buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Buffer the nets that run round a partition in the passage they take
# At the top, a net whose driver lies in one channel and some loads in the other runs through a gap between two
# partitions (8 um wide) or through the top region. A buffer midway between its pins lands inside a partition and
# the legalizer takes it back to the driver's channel: on the top, the split buffer of the fourth partition's clamp
# enable stood in the south channel, and sign-off read 436 ps of transition at the north clamp enable buffer, 75 um
# of wire round the partition away. The loads on the far side therefore get a buffer of their own in the passage
# nearest to them and the driver, at the partitions' mid height, and the loads on the driver's side are split as
# any other net's. The passages are the spaces between the partitions, read from the database.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "hzm_bank"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set passages {}
if {[llength $partitions] > 0} {
  set partitions [lsort -integer -index 0 $partitions]
  set band_bottom [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
  set band_top [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set left [lindex $partitions [expr {$i - 1}] 2]
    set right [lindex $partitions $i 0]
    if {$right > $left} {
      lappend passages [list $left $right]
    }
  }
}
proc channel_side {iterm} {
  global band_bottom band_top
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] >= $band_top} {
    return north
  } elseif {[$box yMax] <= $band_bottom} {
    return south
  }
  return none
}
# The passage point nearest to x: x itself inside a passage, else 1 um inside the nearest passage's edge
proc passage_point {x} {
  global passages band_bottom band_top block
  set margin [$block getDbUnitsPerMicron]
  set best {}
  foreach passage $passages {
    lassign $passage left right
    set px [expr {min(max($x, $left + $margin), $right - $margin)}]
    if {$best eq {} || abs($px - $x) < abs([lindex $best 0] - $x)} {
      set best [list $px [expr {($band_bottom + $band_top) / 2}]]
    }
  }
  return $best
}
set split_buffers 0
# A new buffer between net and the loads of group
proc split_buffer {net group} {
  global block buffer split_buffers
  set cell [odb::dbInst_create $block $buffer split_eco_[incr split_buffers]]
  set output [odb::dbNet_create $block [$cell getName]_net]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  foreach load $group {
    $load connect $output
  }
  return $cell
}
proc split_slow_nets {threshold} {
  global block buffer passages split_buffers
  set split 0
  set first $split_buffers
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] < 2} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
      continue
    }
    if {[[[$driver getInst] getMaster] getType] ne "CORE" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set worst 0
    foreach load $loads {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $threshold} {
      continue
    }
    set parts 0
    set load_count [llength $loads]
    set driver_side [expr {[llength $passages] > 0 ? [channel_side $driver] : "none"}]
    if {$driver_side ne "none"} {
      set near {}
      set far {}
      foreach load $loads {
        set side [channel_side $load]
        if {$side ne "none" && $side ne $driver_side} {
          lappend far $load
        } else {
          lappend near $load
        }
      }
      if {[llength $far] > 0} {
        set sx 0
        foreach load $far {
          incr sx [lindex [pin_point $load] 0]
        }
        set x [expr {($sx / [llength $far] + [lindex [pin_point $driver] 0]) / 2}]
        foreach group [load_groups $far 24] {
          set cell [split_buffer $net $group]
          $cell setLocation {*}[passage_point $x]
          $cell setPlacementStatus PLACED
          incr parts
        }
        puts [format "eco: %d loads of %s across a partition from its driver, buffered in the passage at x = %.2f um" \
                [llength $far] [$net getName] [expr {[lindex [passage_point $x] 0] / double([$block getDbUnitsPerMicron])}]]
        set loads $near
      }
    }
    set groups {}
    if {[llength $loads] > 0} {
      set groups [load_groups $loads 24]
    }
    foreach group $groups {
      set sx 0
      set sy 0
      foreach load $group {
        lassign [pin_point $load] x y
        incr sx $x
        incr sy $y
      }
      if {[llength $loads] <= 24} {
        lassign [pin_point $driver] x y
        set sx [expr {($sx + $x * [llength $group]) / 2}]
        set sy [expr {($sy + $y * [llength $group]) / 2}]
      }
      set cell [split_buffer $net $group]
      $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $cell setPlacementStatus PLACED
      incr parts
    }
    puts [format "eco: split %s, %d loads, slew %.1f ps, into %d parts" [$net getName] $load_count $worst $parts]
    incr split
  }
  if {$split_buffers > $first} {
    global_connect
    refresh_routed_parasitics
  }
  puts "eco: $split nets split with [expr {$split_buffers - $first}] buffers, slew threshold $threshold ps"
  return [expr {$split_buffers - $first}]
}
split_slow_nets 250.0
report_corner_slack 5_3_split

# Speed up the setup paths by threshold flavor
# The three flavors of a cell share one layout, so a swap keeps every wire. This also speeds up the hold buffers
# that the hold repair before routing put on setup paths. repair_timing is not used: on a routed database it
# re-estimates each changed net with the global router, which has no routes in a fresh session and crashes.
set faster {_R _L _L _SL}
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max 2] {
    set pins [list [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL"} {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set count 0
  dict for {name inst} $cells {
    set target [flavor_step [[$inst getMaster] getName] $faster]
    if {$target ne "NULL"} {
      $inst swapMaster $target
      incr count
    }
  }
  puts "eco: flavor round $round swapped $count cells"
  incr swapped $count
  if {$count > 0} {
    refresh_routed_parasitics
  }
  if {$count == 0} {
    break
  }
}
report_corner_slack 5_3_swapped

# Mend the hold misses with delay cells
# A level may ask for a hold margin (ECO_HOLD_MARGIN, in ps), which is added to the hold uncertainty that its SDC
# sets for as long as the delay cells are placed and tuned. The top asks for 12 ps: there sign-off read 2.9 ps less
# hold slack than this stage at FF, and flat timing 6.4 ps less again on the partitions' outputs into the registers
# beside the clamps, where the partition's own clock tree adds on-chip variation that its timing view leaves out.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
if {$hold_margin > 0} {
  set sdc [open $::env(SDC_FILE)]
  set sdc_text [read $sdc]
  close $sdc
  if {![regexp -line {^\s*set_clock_uncertainty -hold (\S+) \[all_clocks\]} $sdc_text -> hold_uncertainty]} {
    error "eco: no hold uncertainty for all clocks in $::env(SDC_FILE)"
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin}] [all_clocks]
  puts "eco: hold uncertainty [expr {$hold_uncertainty + $hold_margin}] ps while mending, $hold_uncertainty in the SDC"
}
# A level may also ask for more hold margin on the registers that its data inputs reach (ECO_PORT_HOLD_MARGIN, in
# ps), set on their clock pins. The port budgets count from the reference register that the SDC takes when it is read,
# and sign-off, which extracts the wires itself, took one clocked some picoseconds apart from this stage's: on the top's
# drain acknowledge build it read +2.2 ps in shift at FF from axi_rid[0] into the read unit, where the hold stage had
# -2.4 ps before its last step. The registers are those whose worst hold path starts at a data input, within twice the
# margin. The search runs over every endpoint, since one from the 564 inputs alone had not ended after 20 minutes on
# the routed top. The scan enable and test_mode are left out: they are held constant outside shift.
set port_hold_margin [expr {[info exists ::env(ECO_PORT_HOLD_MARGIN)] ? $::env(ECO_PORT_HOLD_MARGIN) : 0.0}]
set port_clock_pins {}
if {$port_hold_margin > 0} {
  if {$hold_margin <= 0} {
    error "eco: ECO_PORT_HOLD_MARGIN needs ECO_HOLD_MARGIN"
  }
  set port_endpoints {}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 -endpoint_path_count 1 \
                    -slack_max [expr {2 * $port_hold_margin}]] {
      set startpoint [get_full_name [get_property $path startpoint]]
      if {[string first / $startpoint] < 0 && $startpoint ni {scan_en test_mode}} {
        lappend port_endpoints [get_property $path endpoint]
      }
    }
  }
  set seen [dict create]
  foreach pin $port_endpoints {
    set sta_inst [$pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach clock_pin [get_pins -of_objects $sta_inst] {
      if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
        lappend port_clock_pins $clock_pin
      }
    }
  }
  # A clock pin's own uncertainty replaces its clock's for setup too, so the setup value is set again beside it:
  # set alone, the hold value left these registers 30 ps of setup that they did not have (-25.0 ps once unset).
  if {![regexp -line {^\s*set_clock_uncertainty -setup (\S+) \[all_clocks\]} $sdc_text -> setup_uncertainty]} {
    error "eco: no setup uncertainty for all clocks in $::env(SDC_FILE)"
  }
  if {[llength $port_clock_pins] > 0} {
    set_clock_uncertainty -setup $setup_uncertainty $port_clock_pins
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin + $port_hold_margin}] $port_clock_pins
  }
  puts "eco: hold uncertainty [expr {$hold_uncertainty + $hold_margin + $port_hold_margin}] ps while mending on\
    [llength $port_clock_pins] registers behind the data inputs"
}
# A level may ask for more hold margin again on the paths across its partitions' boundaries
# (ECO_BOUNDARY_HOLD_MARGIN, in ps, on the masters named in ECO_PARTITIONS), set on the clock pins of the top's
# registers that a partition's outputs reach and on the partitions' own clock pins, whose views hold the checks of
# their inputs. The partition's view gives each output its earliest arrival at FF, and flat timing, which links the
# partition's netlist and its wires in place, still read 7.9 ps less hold than the view did from bank 1's lb_data[28]
# into the top's line register. The paths are those whose hold slack lies within twice the margin, in either
# direction.
set boundary_hold_margin [expr {[info exists ::env(ECO_BOUNDARY_HOLD_MARGIN)] ? $::env(ECO_BOUNDARY_HOLD_MARGIN) : 0.0}]
set boundary_clock_pins {}
if {$boundary_hold_margin > 0} {
  if {$hold_margin <= 0 || ![info exists ::env(ECO_PARTITIONS)]} {
    error "eco: ECO_BOUNDARY_HOLD_MARGIN needs ECO_HOLD_MARGIN and ECO_PARTITIONS"
  }
  proc partition_inst {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $::env(ECO_PARTITIONS)} {
      return $inst
    }
    return NULL
  }
  set boundary_registers [dict create]
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 -endpoint_path_count 1 \
                    -slack_max [expr {2 * $boundary_hold_margin}]] {
      set endpoint [get_property $path endpoint]
      if {[partition_inst $endpoint] ne "NULL"} {
        dict set boundary_registers [get_full_name [$endpoint instance]] [$endpoint instance]
      } elseif {[partition_inst [get_property $path startpoint]] ne "NULL"} {
        dict set boundary_registers [get_full_name [$endpoint instance]] [$endpoint instance]
      }
    }
  }
  dict for {name sta_inst} $boundary_registers {
    foreach clock_pin [get_pins -of_objects $sta_inst] {
      if {[get_property $clock_pin lib_pin_name] in {CLK clk}} {
        lappend boundary_clock_pins $clock_pin
      }
    }
  }
  set boundary_clock_pins [lsort -unique $boundary_clock_pins]
  if {![regexp -line {^\s*set_clock_uncertainty -setup (\S+) \[all_clocks\]} $sdc_text -> setup_uncertainty]} {
    error "eco: no setup uncertainty for all clocks in $::env(SDC_FILE)"
  }
  if {[llength $boundary_clock_pins] > 0} {
    set extra [expr {$hold_margin + max($port_hold_margin, $boundary_hold_margin)}]
    set_clock_uncertainty -setup $setup_uncertainty $boundary_clock_pins
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $boundary_clock_pins
  }
  puts "eco: hold uncertainty [expr {$hold_uncertainty + $hold_margin + max($port_hold_margin, $boundary_hold_margin)}]\
    ps while mending on [llength $boundary_clock_pins] clock pins across the partitions' boundaries"
}
mend_hold refresh_routed_parasitics mend_eco
report_corner_slack 5_3_mended

# Trade each delay cell's speed between hold and setup
# mend_hold counts 40 ps a cell at SS, but HB4xp67_R takes up to 190 ps there on a slow slope. The estimate here
# gives the new nets no wire: on the partition it read 12.8 ps of setup slack for an HB4xp67_R that mended 1.6 ps of
# hold at FF on a tag memory's write data, where sign-off read -34.0 ps, and -2.5 ps once the cell stood at the
# memory's pin. Each new delay cell whose setup slack lies under the margin steps down its ladder of faster flavors
# and smaller cells, keeping each step that gains setup slack and holds every hold slack positive.
# The pin's slack_min property reads one corner only: a trial that trusted it left -26.2 ps of hold at FF. Each
# step's hold is therefore timed through the pin at both corners. That search starts afresh for each pin (on the
# top, 184 cells had not been judged after 15 minutes), so setup, which binds at SS alone, is read from the pin's
# slack_max property, and only the cells that take a step are searched.
proc pin_slack {pin delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc pin_hold_slack {pin} {
  return [expr {min([pin_slack $pin min SS], [pin_slack $pin min FF])}]
}

# A step also changes the load on the cell's input net, which can speed up a sibling path: on the partition's tree
# stage, steps that each held their own paths' hold left -17.3 ps at FF on a neighbour's. The steps are therefore
# undone, last first, while either corner's worst hold slack lies below zero and below its value before tuning.
proc tune_delay_cells {prefix ladder margin} {
  set db [ord::get_db]
  set tuned 0
  set steps {}
  set hold_before [expr {min(0.0, [corner_slack SS min], [corner_slack FF min])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    set best [$inst getMaster]
    set best_slack [get_property $pin slack_max]
    set first $best
    set rung [lsearch -exact $ladder [string map {_ASAP7_75t_ _} [$best getName]]]
    foreach step [lrange $ladder [expr {$rung + 1}] end] {
      if {$best_slack >= $margin} {
        break
      }
      lassign [split $step _] cell flavor
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$flavor]
      refresh_routed_parasitics
      if {[pin_hold_slack $pin] < 0} {
        $inst swapMaster $best
        refresh_routed_parasitics
        break
      }
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best [$inst getMaster]
        set best_slack $slack
        incr tuned
      } else {
        $inst swapMaster $best
        refresh_routed_parasitics
      }
    }
    if {$best ne $first} {
      lappend steps [list $inst $first]
    }
  }
  set undone 0
  foreach step [lreverse $steps] {
    if {min([corner_slack SS min], [corner_slack FF min]) >= $hold_before} {
      break
    }
    lassign $step inst first
    $inst swapMaster $first
    refresh_routed_parasitics
    incr undone
  }
  puts "eco: $tuned delay cell steps taken on ${prefix}_*, [llength $steps] cells changed, $undone undone for hold"
}
# The margin is 25 ps unless the level sets ECO_TUNE_MARGIN. Each step re-reads the extracted wires and times the
# design again, which takes long on the top: with 25 ps there, its 184 delay cells were still being judged after
# 10 minutes, so the top tunes only the cells on a failing setup path (margin 0).
set tune_margin [expr {[info exists ::env(ECO_TUNE_MARGIN)] ? $::env(ECO_TUNE_MARGIN) : 25.0}]
tune_delay_cells mend_eco {HB4xp67_R HB4xp67_L HB4xp67_SL HB1xp67_R HB1xp67_L HB1xp67_SL} $tune_margin
report_corner_slack 5_3_tuned

# Mend the rest with small delay cells
# An endpoint with under 165 ps of setup slack has no room for an HB4xp67_R, which mend_hold then leaves. An
# HB1xp67_R adds about 35 ps of early delay at SS and 18 ps at FF for 50 ps of late delay at SS.
mend_hold refresh_routed_parasitics mend_fine HB1xp67_ASAP7_75t_R 35.0 18.0 50.0
tune_delay_cells mend_fine {HB1xp67_R HB1xp67_L HB1xp67_SL} $tune_margin
report_corner_slack 5_3_fine

# Mend what is left with checked cells
# mend_hold keeps 50 ps of setup slack in reserve and counts an HB1xp67_R at 50 ps of late delay, so it leaves an
# endpoint with under 100 ps of setup slack. On the top that left 76 endpoints, most of them the AXI inputs into
# the read and write units, whose shift-mode hold from the port budget on scan_clk met their functional setup from
# the 550 ps budget on clk within 50 to 98 ps: the first build with those inputs timed on scan_clk ended at -10.0 ps
# of hold at FF. Each such endpoint here gets the largest cell of the ladder whose late delay at SS, as the kit's
# tables give it for a light load with the 5% derate, fits in its setup slack less the reserve. The wires are then
# read again, and a cell is taken out if its endpoint's setup slack fell under the reserve or its hold slack did not
# improve; its endpoint tries the next smaller cell in the next round.
# An endpoint whose setup slack takes no cell of the ladder gets its cell on a side input of its worst hold path
# instead: the input nearest the endpoint whose own setup slack takes one. On the repaired top the read pointer of
# the AR channel's buffer had 19.9 ps of setup slack at its D pin, through the AOI21 behind the port's hold buffer,
# and -17.0 ps of hold in shift from axi_arready through the AND3 beside it, whose input to the OA21 in front of the
# register had 120.3 ps of setup slack. A cell so placed is kept if that input's setup slack stays over the reserve
# and the endpoint's hold slack improves. Register and clock-gate pins and the path's start are never chosen, nor an
# input that another endpoint took in the same round.
proc mend_checked {prefix ladder reserve} {
  set block [ord::get_db_block]
  set added 0
  set kept 0
  set branches 0
  set rungs [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set endpoints [dict create]
    foreach corner {SS FF} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
          dict set endpoints $name [list $pin $slack [path_cell_pins $path input]]
        }
      }
    }
    set trials {}
    set taken [dict create]
    dict for {name entry} $endpoints {
      lassign $entry pin worst inputs
      set first [expr {[dict exists $rungs $name] ? [dict get $rungs $name] : 0}]
      set chosen -1
      set target ""
      foreach candidate [concat [list $pin] $inputs] {
        set iterm [sta::sta_to_db_pin $candidate]
        if {$iterm eq "" || $iterm eq "NULL" || [dict exists $taken [get_full_name $candidate]]} {
          continue
        }
        set setup [get_property $candidate slack_max]
        for {set rung $first} {$rung < [llength $ladder]} {incr rung} {
          if {$setup - [lindex $ladder $rung 1] >= $reserve} {
            set chosen $rung
            set target $candidate
            break
          }
        }
        if {$chosen >= 0} {
          break
        }
      }
      if {$chosen < 0} {
        continue
      }
      dict set taken [get_full_name $target] 1
      set master [[ord::get_db] findMaster [lindex $ladder $chosen 0]]
      set hold [endpoint_hold_slack $pin]
      set iterm [sta::sta_to_db_pin $target]
      set net [$iterm getNet]
      set cell [odb::dbInst_create $block $master ${prefix}_[incr added]]
      set output [odb::dbNet_create $block [$cell getName]_net]
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $output
      $iterm connect $output
      lassign [[$iterm getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend trials [list $name $pin $target $iterm $net $cell $output $hold $chosen]
    }
    if {[llength $trials] == 0} {
      break
    }
    refresh_routed_parasitics
    set removed 0
    foreach trial $trials {
      lassign $trial name pin target iterm net cell output hold chosen
      if {[get_property $target slack_max] >= $reserve && [endpoint_hold_slack $pin] > $hold} {
        incr kept
        if {$target ne $pin} {
          incr branches
        }
        dict set rungs $name $chosen
        continue
      }
      $iterm connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      dict set rungs $name [expr {$chosen + 1}]
      incr removed
    }
    if {$removed > 0} {
      refresh_routed_parasitics
    }
    puts "mend_checked: round $round kept [expr {[llength $trials] - $removed}] of [llength $trials] cells"
  }
  if {$kept > 0} {
    global_connect
  }
  puts "mend_checked: $kept delay cells named ${prefix}_*, $branches of them on a side input"
}
# Late delays at SS: 60, 45, 32 and 24 ps; early delays at FF: 26, 19, 13 and 10.5 ps.
mend_checked mend_check {{HB3xp67_ASAP7_75t_R 60.0} {HB2xp67_ASAP7_75t_R 45.0} {HB1xp67_ASAP7_75t_R 32.0}
  {HB1xp67_ASAP7_75t_L 24.0}} 5.0
report_corner_slack 5_3_checked
if {[llength $port_clock_pins] > 0} {
  unset_clock_uncertainty -setup -hold $port_clock_pins
}
if {[llength $boundary_clock_pins] > 0} {
  unset_clock_uncertainty -setup -hold $boundary_clock_pins
}
if {$hold_margin > 0} {
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  report_corner_slack 5_3_fine_without_margin
}

# Put each delay chain that drives a memory beside the memory's pin
# mend_hold places its cells at the load cell's origin, which for a memory lies far from the pin: on the partition
# an HB4xp67_R at a tag memory's origin drove 11 um of wire to its write data, took 218 ps at SS after the route
# and missed setup by 34.0 ps, where the estimate without that wire read +12.8 ps. Every new delay cell whose chain
# ends on a memory pin starts from that pin's place, and the placer below takes it to the nearest free site.
set moved 0
foreach inst [$block getInsts] {
  if {![string match mend_* [$inst getName]] || [dict exists $cells_before [$inst getName]]} {
    continue
  }
  set cell $inst
  set target {}
  for {set hop 0} {$hop < 16 && $target eq {}} {incr hop} {
    set next {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $cell || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        set target [lrange [$iterm getAvgXY] 1 2]
      } elseif {[string match mend_* [$load getName]] && ![dict exists $cells_before [$load getName]]} {
        set next $load
      }
    }
    if {$next eq {}} {
      break
    }
    set cell $next
  }
  if {$target ne {}} {
    $inst setLocation {*}$target
    incr moved
  }
}
puts "eco: $moved delay cells moved to the memory pins they drive"

# Place the new cells around the old ones
# Every old cell is locked, so only the new cells move. Each new cell keeps one free site on either side: on the
# top, split buffers that the placer set against a scan register left its scan enable pin without an access point,
# and the router stopped (DRT-1231).
proc place_new_cells {cells_before} {
  global block
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend new_cells $inst
    }
  }
  foreach inst $new_cells {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $new_cells {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
}
place_new_cells $cells_before

# Find the nets whose pins changed
proc changed_nets {pins_before} {
  global block
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}
set changed [changed_nets $pins_before]
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $swapped flavor swaps, $added cells added, [dict size $changed] nets to reroute"

# Route every signal net again
# On the top the changed nets did not fit round the held wires: with 1,683 new cells and 3,000 changed nets the
# stepped route ended at 4,854 violations, most of them shorts between two nets, and its later passes removed
# none. The top therefore drops every signal wire and routes the signal nets again from a new global route, with
# the settings of its route stages.
#
# The clock tree keeps its wires, but for the nets of the clock moves above: no other clock pin moves in the ECO,
# since every old cell is locked, and the tree's latencies then stay those that the hold mend timed. The clock nets
# lose their guides for the route, since the router rips up only nets with guides, and any non-default rule, which
# the router would read back without the tapering at the pins; both are given back after it.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) && [dict size $changed] > 0}]
set routed_again [dict create]
if {$full_route} {
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $clock_moved [$net getName]]} {
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
          [$guide isJumper] [$guide isConnectedToTerm]]
      }
      lappend clock_nets [list $net $guides [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
      $net clearGuides
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    dict set routed_again [$net getName] $net
  }
  puts "eco: [dict size $routed_again] nets to route again, [llength $clock_nets] clock nets keep their wires"
  set top_layer [expr {$::env(DESIGN_NAME) eq "hzm_bank" ? "M6" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD_DIR)/5_3_congestion.rpt \
    -allow_congestion -resistance_aware -verbose
  set route_start [clock seconds]
  detailed_route -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/5_3_full_route_drc.rpt -verbose 1
  puts "eco: full route [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $route_start}] s"
  foreach entry $clock_nets {
    lassign $entry net guides rule
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
  }

  # Hand what the full route left to the stepped route
  # Every net named in a marker of the full route, clock nets included, loses its wires and is routed again in
  # steps below with the split nets.
  set marked [dict create]
  set report [open $::env(BUILD_DIR)/5_3_full_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        # The report escapes every bracket, and the database only those inside a name.
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          puts "eco: no net $name of a full route marker found, left to the check stage and sign-off's DRC"
        } elseif {![$net isSpecial]} {
          dict set marked [$net getName] $net
        }
      }
    }
  }
  close $report
  puts "eco: [dict size $marked] nets named in the full route's markers go to the stepped route"

  # Split the nets that the new wires slow
  # The split before the ECO judged the wires of the route before it. The full route lays other wires: on the top,
  # sign-off then read up to 388.3 ps of transition on three of the first partition's port nets and 354.1 ps at FF
  # on a 115-load scan enable net, against 320 ps, where the flow's extraction read the same 388.3 ps at SS. The
  # new wires are therefore extracted, in a session of their own from a saved copy, and every net whose slew passes
  # 280 ps at a load is split as above; the 40 ps margin covers the FF reading. The split nets are then routed in
  # steps around the new wires.
  write_db $::env(BUILD_DIR)/5_3_full_route.odb
  extract_in_session 5_3_full_route
  report_corner_slack 5_3_full_route
  report_check_types -max_slew -max_capacitance -violators
  set cells_before [cell_places]
  set pins_before [signal_pins]
  set changed [dict create]
  if {[split_slow_nets 280.0] > 0} {
    place_new_cells $cells_before
    set changed [changed_nets $pins_before]
  }
  dict for {name net} $marked {
    dict set changed $name $net
  }
  puts "eco: [dict size $changed] nets to route in steps after the full route"
}

# Keep the routes when no pin changed
# Flavor swaps alone change no pin, and the router stops without guides to route (DRT-0626).
proc write_rewired {box nets} {
  set file [open $::env(BUILD_DIR)/5_3_eco_rewired.txt w]
  puts $file "box $box"
  foreach name $nets {
    puts $file "net $name"
  }
  close $file
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[dict size $changed] == 0} {
  if {$full_route} {
    check_antennas -report_file $::env(BUILD_DIR)/5_3_antennas.rpt
  }
  global_connect
  save_stage 5_3_eco
  if {$full_route} {
    write_rewired $die_box [dict keys $routed_again]
  } else {
    set file [open $::env(BUILD_DIR)/5_3_eco_rewired.txt w]
    puts $file "none"
    close $file
  }
} else {
  # Route the changed nets alone
  # Their wires are dropped. A plain global route skips every net that still has wires, so it routes the changed
  # nets and nothing else.
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set top_layer [expr {$::env(DESIGN_NAME) eq "hzm_bank" ? "M6" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  global_route -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_3_congestion.rpt -verbose

  # Hold the other nets still
  # Every worker of the router's first pass loads the wires in its window and checks them, so that pass costs as
  # much as a full routing pass however few nets change. The wires of nets farther than 6 um from every guide and
  # pin of a changed net are therefore detached for the route. The nets closer than that keep their wires but lose
  # their guides, since the router rips up only nets with guides, so it can move the changed nets alone.
  # The router also reads back the wires of a net with a non-default rule without the tapering it gave them at the
  # pins, and then marks each pin via of the clock tree against the rail or pin beside it. The rule is therefore
  # lifted from the kept nets while the changed nets are routed. Its widths equal the layers' own, so the wires
  # that the router writes back for those nets keep their shapes.
  proc net_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set rect [$term getBBox]
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
  }
  # Let the router move the kept nets over new cells
  # A kept net whose guides cross a new or moved cell keeps its guides, so that the router can move it off the
  # cell's pins: on the partition, a kept wire of test_write_data[52] over a new buffer's pin stayed shorted to it
  # through 20 passes. Such a net counts as changed from here on, so that the nets around it stay in view.
  set cell_margin [$block getDbUnitsPerMicron]
  set cell_boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] ||
        [lindex [dict get $cells_before [$inst getName]] 1] ne [$inst getLocation]} {
      set rect [$inst getBBox]
      lappend cell_boxes [list [expr {[$rect xMin] - $cell_margin}] [expr {[$rect yMin] - $cell_margin}] \
        [expr {[$rect xMax] + $cell_margin}] [expr {[$rect yMax] + $cell_margin}]]
    }
  }
  # Mark the 2 um bins that a list of boxes covers
  # Nets are tested against these bins rather than against every box, so the test stays linear in the layout.
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  proc bin_map {boxes bin} {
    set bins [dict create]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
    return $bins
  }
  proc boxes_meet {boxes bins bin} {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          if {[dict exists $bins $i,$j]} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set cell_bins [bin_map $cell_boxes $bin]
  set rewired $changed
  set movable 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $changed [$net getName]] ||
        [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    if {[boxes_meet [net_boxes $net] $cell_bins $bin]} {
      dict set changed [$net getName] $net
      incr movable
    }
  }

  # Hold or detach the rest
  set margin [expr {6 * [$block getDbUnitsPerMicron]}]
  set regions {}
  dict for {name net} $changed {
    foreach box [net_boxes $net] {
      lassign $box x1 y1 x2 y2
      lappend regions [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  set region_bins [bin_map $regions $bin]
  set held {}
  set ruled {}
  set detached 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [boxes_meet [net_boxes $net] $region_bins $bin]} {
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
      }
      set wire NULL
    } elseif {$wire ne "NULL"} {
      $wire detach
      incr detached
    }
    $net clearGuides
    lappend held [list $net $wire $guides]
  }
  puts "eco: $movable kept nets free to move, $detached nets detached,\
    [expr {[llength $held] - $detached}] held in place, [expr {[llength $ruled] / 2}] rules lifted"

  # Route in steps
  # One sweep routes the new nets around the kept wires, and the later passes work only around the violations
  # left. step_dr takes the worker size in GCells, its offset, the maze iterations, the DRC, marker and fixed-shape
  # costs, the marker decay, the rip-up mode (3 routes only the nets without wires, 0 rips up around violations)
  # and whether guides bind.
  #
  # The router can stop in its first sweep on a pin without an access point (DRT-1231), on the top at the scan enable pin
  # of a register beside new split buffers. The wires of every net on that pin's cell are then destroyed, their
  # guides given back, and the nets routed with the changed ones, and the route starts again. The wires beside the
  # cell can block the pin as well: on the top the scan input of u_rob/result[44][12], a load of a split net whose
  # own wires were already gone, still had no access point. The nets whose guides come within 1 um of the cell are
  # therefore freed in the same way, those held in place and the changed nets that kept their wires alike.
  proc box_near {box window} {
    lassign $box x1 y1 x2 y2
    lassign $window u1 v1 u2 v2
    return [expr {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1}]
  }
  # A pass that stops on such a pin still ends its other workers and writes their wires, opens included: on the top
  # the third attempt found 886 nets broken from the second. Before each new attempt, every net that the route is to
  # lay afresh therefore loses what the stopped pass wrote.
  set fresh [dict create]
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
      dict set fresh $name $net
    }
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -single_step_dr -output_drc $::env(BUILD_DIR)/5_3_eco_drc.rpt -verbose 1
      drt::step_dr 7 0 3 8 0 8 0.95 3 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    catch {drt::step_end}
    if {$attempt > 12 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell found for the pin $pin_name without access point"
    }
    dict for {name net} $fresh {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set reach [$block getDbUnitsPerMicron]
    set rect [$inst getBBox]
    set window [list [expr {[$rect xMin] - $reach}] [expr {[$rect yMin] - $reach}] \
      [expr {[$rect xMax] + $reach}] [expr {[$rect yMax] + $reach}]]
    set near [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set near [$net getName] $net
      }
    }
    foreach entry $held {
      lassign $entry net wire guides
      foreach guide $guides {
        set box [lindex $guide 2]
        if {[box_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} {
          dict set near [$net getName] $net
          break
        }
      }
    }
    dict for {name net} $changed {
      if {[$net getWire] eq "NULL"} {
        continue
      }
      foreach box [net_boxes $net] {
        if {[box_near $box $window]} {
          dict set near $name $net
          break
        }
      }
    }
    set freed {}
    dict for {name net} $near {
      set kept {}
      foreach entry $held {
        lassign $entry held_net wire guides
        if {$held_net ne $net} {
          lappend kept $entry
          continue
        }
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        foreach guide $guides {
          lassign $guide layer via_layer box congested jumper connected
          set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
          $restored setIsJumper $jumper
          $restored setIsConnectedToTerm $connected
        }
      }
      set held $kept
      if {[$net getWire] eq "NULL" && [dict exists $changed $name]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set changed $name $net
      dict set rewired $name $net
      dict set fresh $name $net
      lappend freed $name
    }
    if {[llength $freed] == 0} {
      error "eco: $pin_name has no access point and no wired net within 1 um of its cell"
    }
    puts "eco: $pin_name has no access point, routing [llength $freed] nets on and beside its cell again:\
      [join $freed { }]"
  }
  puts "eco: first pass [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
  set last -1
  set still 0
  for {set step 1} {$step <= 20 && [drt::detailed_route_num_drvs] > 0 && $still < 6} {incr step} {
    drt::step_dr 7 [expr {-($step % 7)}] 8 [expr {8 * (1 + $step / 4)}] 32 [expr {16 * (1 + $step / 4)}] 0.95 0 0
    set count [drt::detailed_route_num_drvs]
    set still [expr {$count == $last ? $still + 1 : 0}]
    set last $count
    puts "eco: pass $step $count violations, [expr {[clock seconds] - $start}] s"
  }
  drt::step_end

  # Fail on markers of rewired nets
  # A marker that touches no net whose pins changed stays: on the partition, two end-of-line keep-outs between
  # unchanged wires at a line SRAM's pins were marked in every ECO session, and giving those nets their guides back
  # left them open. The route before the ECO passed there, and sign-off's DRC reads the layout itself.
  set report [open $::env(BUILD_DIR)/5_3_eco_drc.rpt]
  set on_changed 0
  set left 0
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set nets {}
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
    set touched 0
    foreach name $nets {
      if {[dict exists $rewired $name]} {
        set touched 1
      }
    }
    if {$touched} {
      incr on_changed
    } else {
      incr left
      puts "eco: marker between unchanged nets left to sign-off: [join $nets { }]"
    }
  }
  close $report
  if {$on_changed > 0} {
    error "eco: the route ended with $on_changed violations on rewired nets"
  }
  puts "eco: no violation on rewired nets, $left between unchanged nets"

  # Give the held nets back their wires, guides and rules
  foreach entry $held {
    lassign $entry net wire guides
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }
  check_antennas -report_file $::env(BUILD_DIR)/5_3_antennas.rpt
  global_connect
  save_stage 5_3_eco

  # Hand the changed nets to the check stage
  # The router never saw the detached wires, so eco_check.tcl checks the saved layout around the changed nets in a
  # session of its own, once this one has ended: run beside it, the check's 18 GB and this session's 30 GB on the top
  # passed the machine's 47 GB, and the kernel stopped this session.
  set x1 [lindex $regions 0 0]
  set y1 [lindex $regions 0 1]
  set x2 [lindex $regions 0 2]
  set y2 [lindex $regions 0 3]
  foreach region $regions {
    lassign $region u1 v1 u2 v2
    set x1 [expr {min($x1, $u1)}]
    set y1 [expr {min($y1, $v1)}]
    set x2 [expr {max($x2, $u2)}]
    set y2 [expr {max($y2, $v2)}]
  }
  if {$full_route} {
    write_rewired $die_box [lsort -unique [concat [dict keys $routed_again] [dict keys $rewired]]]
  } else {
    write_rewired [list $x1 $y1 $x2 $y2] [dict keys $rewired]
  }
}

# Time the new wires
# The database is written first, since extraction rewrites its wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_3_eco.spef
read_spef $::env(BUILD_DIR)/5_3_eco.spef
report_corner_slack 5_3_eco
report_check_types -max_slew -max_capacitance -violators
puts "eco: [expr {[clock seconds] - $start}] s"
