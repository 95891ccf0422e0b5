# Floorplan and scan target check

set design $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set placed_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/3_place.odb"}]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set project_dir [file dirname $flow_dir]

# Targets by level
set targets [dict create \
  hzm_bank {utilization 0.53 floorplan_script bank_floorplan.tcl grid_script bank_pdn.tcl own_chains 4 through_chains 0} \
  hzm_top {utilization 0.50 floorplan_script top_floorplan.tcl grid_script top_pdn.tcl own_chains 8 through_chains 16}]
set chain_limit 1500
set passed 0
set failed 0

# Count and print one result
proc report {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc um {length} {
  global dbu
  return [expr {double($length) / $dbu}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Area of the cells and macros a level starts from
# Flops count at the size of their scan twins, as the floorplan sizes the core.
proc start_area {block} {
  set cell_area 0.0
  set macro_area 0.0
  set db [$block getDataBase]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "hzm_bank"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set twin [$db findMaster [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]]
    if {$twin ne "NULL"} {
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  return [expr {$cell_area + $macro_area}]
}

# Side of the die that a port's pins touch
proc port_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc port_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Edge of a macro that holds its signal pins
proc pin_edge {inst} {
  global dbu
  set box [$inst getBBox]
  set west 0
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < $dbu} {
      incr west
    } elseif {[$box xMax] - [$pin xMax] < $dbu} {
      incr east
    } else {
      incr other
    }
  }
  if {$west > 0 && $east == 0 && $other == 0} {
    return west
  }
  if {$east > 0 && $west == 0 && $other == 0} {
    return east
  }
  return mixed
}

# Follow a scan net through buffers and inverters to the next scan input, partition scan pin or scan output
proc next_on_chain {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list partition $inst]
      }
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list none {}]
}

# Read the databases
if {![dict exists $targets $design]} {
  puts "FAIL  level: no targets for $design"
  exit 1
}
set target [dict get $targets $design]
puts "checking $design: $placed_db against its floorplan and scan targets"
if {[catch {read_db $placed_db} message]} {
  puts "FAIL  database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set start_db [odb::dbDatabase_create]
if {[catch {odb::read_db $start_db $build_dir/2_1_floorplan.odb} message]} {
  puts "FAIL  database: $message"
  exit 1
}
set start_block [[$start_db getChip] getBlock]

# Check the starting utilization
# The flow's own setting must be the target, and the floorplan must have sized the region from it.
set script [read_text $flow_dir/scripts/[dict get $target floorplan_script]]
set wanted [dict get $target utilization]
if {![regexp {\nset utilization ([0-9.]+)} $script -> setting]} {
  set setting none
}
report utilization_setting [expr {$setting eq $wanted}] \
  "[dict get $target floorplan_script] sets $setting, the target is $wanted"

set banks [lsort -dictionary -index 0 [lmap inst [$start_block getInsts] {
  if {[[$inst getMaster] getName] ne "hzm_bank"} continue
  list [$inst getName] $inst
}]]
if {$design eq "hzm_top"} {
  set start_die [$start_block getDieArea]
  set west_bank [lindex $banks 1 1]
  set east_bank [lindex $banks 2 1]
  set region_area [expr {[um [expr {[[$east_bank getBBox] xMin] - [[$west_bank getBBox] xMax]}]] \
    * [um [$start_die dy]]}]
  set region "top region"
} else {
  set core [$start_block getCoreArea]
  set region_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set region "core"
}
set start [expr {[start_area $start_block] / $region_area}]
report utilization_start [expr {abs($start - $wanted) <= 0.01}] \
  [format "%.1f%% of the %s (%.0f um2) at the floorplan, target %.0f%%" \
    [expr {100 * $start}] $region $region_area [expr {100 * $wanted}]]

# Check keep-outs around macros
# The tap cell halos cut the rows beside every macro, so no placed cell may lie inside one.
set script [read_text $flow_dir/scripts/[dict get $target grid_script]]
if {![regexp -- {-halo_width_x ([0-9.]+) -halo_width_y ([0-9.]+)} $script -> halo_x halo_y]} {
  set halo_x 0
  set halo_y 0
}
report halo_setting [expr {$halo_x > 0 && $halo_y > 0}] \
  "[dict get $target grid_script] keeps $halo_x um beside and $halo_y um above and below each macro"

set macros {}
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {[[$inst getMaster] getName] eq "hzm_bank"} {
    lappend bank_names [$inst getName]
  }
}
set bank_names [lsort -dictionary $bank_names]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
report halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside the halos of [llength $macros] macros [lrange $intruders 0 2]"

# Check pin sides by interface
if {$design eq "hzm_bank"} {
  set sides {{lb_* south} {fb_* south} {* north}}
  set region_span {}
} else {
  set west_box [[$block findInst [lindex $bank_names 1]] getBBox]
  set east_box [[$block findInst [lindex $bank_names 2]] getBBox]
  set region_span [list [um [$west_box xMax]] [um [$east_box xMin]]]
  set sides {{req_* north_mid} {res_* north_mid} {clk north_mid} {rst_n north_mid} {axi_* south_mid} {pm_* west} {* west}}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  foreach rule $sides {
    lassign $rule pattern wanted_side
    if {[string match $pattern $name]} {
      break
    }
  }
  set side [port_side $bterm $die]
  set ok [expr {$side eq [lindex [split $wanted_side _] 0]}]
  if {$ok && [string match *_mid $wanted_side]} {
    # Ports over the top region may run a few microns past its ends, beside the request port.
    lassign $region_span west east
    set ok [expr {[port_x $bterm] >= $west - 5 && [port_x $bterm] <= $east + 5}]
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
  incr counted
}
report pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $counted ports off their interface's side [lrange $misplaced 0 4]"

# Check macro orientation
# Every memory's pin edge faces the middle of its region: the core of a partition, or the top region of the top,
# where the two staging memories face the logic column between them. Banks west of the top region are in R0 and
# those east of it in MY, so each bank's own east end faces the top region.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set bank_insts [lsearch -all -inline -not -exact [lmap macro $macros {expr {[[$macro getMaster] getName] eq "hzm_bank" ? $macro : ""}}] ""]
if {[llength $bank_insts] == 4} {
  set edges {}
  foreach macro $bank_insts {
    lappend edges [[$macro getBBox] xMin] [[$macro getBBox] xMax]
  }
  set edges [lsort -integer $edges]
  set middle [expr {([lindex $edges 3] + [lindex $edges 4]) / 2}]
}
set wrong {}
foreach macro $macros {
  set master [$macro getMaster]
  set orient [$macro getOrient]
  set center [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]
  if {[$master getName] eq "hzm_bank"} {
    set rank [lsearch $bank_names [$macro getName]]
    set wanted_orient [expr {$rank < 2 ? "R0" : "MY"}]
    if {$orient ne $wanted_orient} {
      lappend wrong "[$macro getName] $orient, not $wanted_orient"
    }
    continue
  }
  set facing [expr {$center < $middle ? "east" : "west"}]
  set edge [pin_edge $macro]
  if {$orient ni {R0 MY}} {
    lappend wrong "[$macro getName] $orient"
  } elseif {$edge ne $facing} {
    lappend wrong "[$macro getName] $orient, pins $edge"
  }
}
report macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $wrong] of [llength $macros] macros turned away from their logic [lrange $wrong 0 3]"

# Trace the scan chains
set own_lengths {}
set through 0
set broken {}
set first_stage_ends {}
set stitched 0
for {set c 0} {[set scan_in [$block findBTerm "scan_in\[$c\]"]] ne "NULL"} {incr c} {
  set length 0
  set last ""
  set net [$scan_in getNet]
  while {1} {
    lassign [next_on_chain $net] kind object
    if {$kind eq "flop"} {
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
      if {$length > 10 * $chain_limit || $net eq "NULL"} {
        set kind none
        break
      }
      continue
    }
    break
  }
  if {$kind eq "partition" && $length == 0} {
    incr through
  } elseif {$kind eq "port" && [$object getName] eq "scan_out\[$c\]" && $length > 0} {
    lappend own_lengths $length
    incr stitched $length
    # A synchronizer's first stage is the flop named first inside a u_sync wrapper.
    if {[regexp {(^|/)u_sync[^/]*/first} [string map {\\ {}} [$last getName]]]} {
      lappend first_stage_ends "chain $c on [$last getName]"
    }
  } else {
    lappend broken "chain $c ($kind after $length flops)"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set wanted_own [dict get $target own_chains]
set wanted_through [dict get $target through_chains]
report scan_chain_count \
  [expr {[llength $own_lengths] == $wanted_own && $through == $wanted_through && [llength $broken] == 0}] \
  "[llength $own_lengths] chains of this level's flops (target $wanted_own), $through through partitions\
 (target $wanted_through), [llength $broken] broken [lrange $broken 0 2]"
if {[llength $own_lengths]} {
  set longest [tcl::mathfunc::max {*}$own_lengths]
  set shortest [tcl::mathfunc::min {*}$own_lengths]
} else {
  set longest 0
  set shortest 0
}
report scan_chain_length [expr {$longest > 0 && $longest <= $chain_limit && $longest - $shortest <= 0.05 * $longest}] \
  "$shortest to $longest flops a chain, limit $chain_limit, balanced within 5%"
report scan_chain_coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"
report scan_chain_ends [expr {[llength $first_stage_ends] == 0}] \
  "[llength $first_stage_ends] chains end on a synchronizer's first stage [lrange $first_stage_ends 0 2]"

# Check routing layers against the specification's limits
set limits [read_text $project_dir/signoff/$design.limits.toml]
regexp {top_layer = "(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer = "(M[0-9])"} $limits -> top_supply_layer
set tech [[ord::get_db] getTech]
set signal_limit [[$tech findLayer $top_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] eq "SIGNAL" && $level > $signal_limit} {
        lappend high_pins [$bterm getName]
      }
      if {[$bterm getSigType] ne "SIGNAL" && $level != $supply_limit && $design eq "hzm_bank"} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength [lsort -unique $high_pins]] ports off their layers (signals up to $top_layer[expr {$design eq "hzm_bank" ? ", supply on $top_supply_layer" : ""}])"

set supply_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set supply_top [expr {max($supply_top, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
report grid_layers [expr {$supply_top == $supply_limit}] \
  "the supply grid reaches M$supply_top, the limit's top supply layer is $top_supply_layer"

set script [read_text $flow_dir/scripts/route_global.tcl]
set range none
if {[regexp -- {eq "hzm_bank" \? "(M[0-9])" : "(M[0-9])"} $script -> bank_range top_range]} {
  set range [expr {$design eq "hzm_bank" ? $bank_range : $top_range}]
}
report route_setting [expr {$range ne "none" && [[$tech findLayer $range] getRoutingLevel] <= $signal_limit}] \
  "route_global.tcl routes signals up to $range, limit $top_layer"

puts "floorplan check of $design: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
