# Clock tree

source $::env(FLOW_DIR)/scripts/routed.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_timing_views
read_sdc $::env(SDC_FILE)
set_parasitics_model
set_cell_limits
set block [ord::get_db_block]

# Detach the memories' clock pins
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers. They are
# hung on the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "hzm_bank"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "detached [llength $memory_clocks] memory clock pins"

# Build the tree
# The tree is built with the slow corner alone, since its dummy loads are not found with two corners loaded.
# Clock wires are estimated on M5, where the tree runs. The root and the trunk use LVT buffers, since the flops are
# LVT first.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Trace a clock net up through the tree's buffers
proc tree_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Hang each memory on the register tree
# Each memory gets a buffer of its own beside its clock pins, driven from the net that feeds the leaf buffer of the
# nearest flop of the same clock. A memory then sees about a leaf's latency without loading that leaf.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [$clock_pin getNet]
  lappend leaves [list [[tree_source $leaf] getName] [$inst getLocation] $leaf]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set memory_pins [dict create]
foreach entry $memory_clocks {
  lassign $entry iterm source_name
  dict lappend memory_pins [[$iterm getInst] getName]|$source_name $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {key iterms} $memory_pins {
  lassign [split $key |] memory_name source_name
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_source location leaf_net
    if {$leaf_source ne $source_name} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_net
    }
  }
  set feed [$block findNet $source_name]
  if {$best ne ""} {
    set leaf_driver [net_driver $best]
    if {$leaf_driver ne "" && [[[$leaf_driver getInst] findITerm A] getNet] ne "NULL"} {
      set feed [[[$leaf_driver getInst] findITerm A] getNet]
    }
  } else {
    puts "warning: $memory_name has no register leaf, fed from $source_name"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} $memory_name _]]
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s from %s, its nearest flop %.1f um away" $memory_name [$buffer getName] \
    [$feed getName] [expr {$best_distance / 1000.0}]]
}

# Clock the bank clock enable with the bank clock gates
# The partitions' clock gates are clocked about 550 ps ahead of the top's flops, because the partitions' own trees
# follow them. The synchronizer that drives their enables is hung on the net that clocks the nearest gate, so the
# enable has a whole cycle to cross the die. Its input comes from pm_clk and is not timed.
if {$::env(DESIGN_NAME) eq "hzm_top"} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match {g_bank*u_port/u_clock_gate/u_icg} [$inst getName]]} {
      lappend gates $inst
    }
  }
  set sync_flops {}
  foreach inst [$block getInsts] {
    if {[string match u_pm_ctrl/u_sync_clock/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend sync_flops $inst
    }
  }
  if {[llength $gates] != 4 || [llength $sync_flops] == 0} {
    error "expected four bank clock gates and the enable synchronizer, found [llength $gates] and [llength $sync_flops]"
  }
  lassign [[lindex $sync_flops 0] getLocation] sync_x sync_y
  set nearest ""
  set nearest_distance 1e12
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $sync_x) + abs($y - $sync_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $gate
    }
  }
  set gate_clock [[$nearest findITerm CLK] getNet]
  foreach flop $sync_flops {
    [$flop findITerm CLK] connect $gate_clock
    puts "clocked [$flop getName] from [$gate_clock getName], the clock of [$nearest getName]"
  }
}

# Legalize the tree's buffers
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# Report the tree with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 4_1_clock_tree
