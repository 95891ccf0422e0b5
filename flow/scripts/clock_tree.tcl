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

# Detach the partitions' clock gates
# Balanced against the partitions' own insertion delay of about 300 ps, the tree builder delayed every top
# register by chains of up to 13 buffers, to about 1 ns. The gates are fed from a trunk of their own once the tree is
# built.
set bank_gates {}
if {$::env(DESIGN_NAME) eq "hzm_top"} {
  foreach inst [$block getInsts] {
    if {[string match {g_bank*u_port/u_clock_gate/u_icg} [$inst getName]]} {
      set clock_pin [$inst findITerm CLK]
      lappend bank_gates [list $inst [[$clock_pin getNet] getName]]
      $clock_pin disconnect
    }
  }
  puts "detached [llength $bank_gates] partition clock gates"
}

# Detach the registers beside the clamps
# Hung on the tree, their leaves ran on long wires from the top region and clocked them 270 ps after the
# partitions' flops, so the short paths in from the clamps missed hold and the long paths out to the reorder
# buffer missed setup. They are clocked from the trunk with the partitions' clock gates once the tree is built.
set channel_registers {}
if {$::env(DESIGN_NAME) eq "hzm_top"} {
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![$inst isFixed] || ![string match {g_bank*u_port/*} [$inst getName]] ||
        [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend channel_registers $inst
    $clock_pin disconnect
  }
  puts "detached [llength $channel_registers] registers beside the clamps"
}

# Move the top's clock gates to their registers
# The placer leaves a gate by its enable logic. One read unit gate stood 53 um from its registers on the far side of
# the staging memory, and its output wire went 156 um round the memory on the global route, with 385 ps of
# transition at the gate. A gate over 20 um from its registers' centre is moved there before the tree is built.
if {$::env(DESIGN_NAME) eq "hzm_top"} {
  set moved_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set drives_block 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_block 1
      } elseif {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0 || $drives_block} {
      continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > 20000} {
      $inst setLocation $centre_x $centre_y
      incr moved_gates
    }
  }
  puts "moved $moved_gates clock gates to their registers"
}

# Build the tree
# The tree is built with the slow corner alone, since its dummy loads are not found with two corners loaded.
# Clock wires are estimated on M5, where the tree runs. The root and the trunk use LVT buffers, since the flops are
# LVT first.
#
# The tree builder copies a cell on the clock path whose loads lie in groups far apart. It copied both clock muxes and
# named each copy with a slash, as if in a module that does not exist, so that the extracted parasitics lost their
# nets and the sign-off run read 1.373 ns of transition at one copy. It copies no fixed cell, so the muxes are fixed
# while the tree is built.
# The core clock mux is already fixed beside the clock port by the grid stage.
set clock_muxes {}
if {$::env(DESIGN_NAME) eq "hzm_top"} {
  foreach name {u_clock_mux/u_mux u_pm_clock_mux/u_mux} {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
      error "clock mux $name not found"
    }
    if {![$mux isFixed]} {
      $mux setPlacementStatus FIRM
      lappend clock_muxes $mux
    }
  }
}
# Clock pins may see at most 60 ps of transition at TT. The tree is built at SS, where a transition is slower, so the
# buffer characterization stops at 60 ps and a leaf drives at most 16 flops within 30 um. With the stock clusters,
# 22 flops of the partition's eviction queue saw 103.4 ps at TT.
repair_clock_inverters
configure_cts_characterization -max_slew 60e-12
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets
foreach mux $clock_muxes {
  $mux setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    error "the tree builder copied [$inst getName]"
  }
}

# Move stray leaf buffers to their registers
# A branch point on a memory is pushed to the memory's nearest edge, which can be the far side from its registers in
# the channels between the line memories. Those leaf nets were routed to about 100 um on M2 and M3 and broke the
# clock slew limit, so a leaf buffer over 10 um from its registers' centre is moved there with its dummy load.
if {$::env(DESIGN_NAME) eq "hzm_bank"} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set cells [list $inst]
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend cells $load
      } elseif {[regexp {DFF|^SDF} [[$load getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 10000} {
      foreach cell $cells {
        $cell setLocation $x $y
      }
      incr moved
    }
  }
  puts "moved $moved leaf buffers to the centre of their registers"
}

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

# Build the clock trunk to the partitions' clock gates
# The trunk starts at a buffer beside the clock mux in the north channel and runs west and east to a branch point
# midway between the two partitions of each side, and from there to a buffer beside each partition's clock gate.
# The two sides mirror each other, so the four gates see one arrival. Buffers stand at most 55 um apart, short of
# the 60 um at which the clock net repair would add its own. Each gate then drives its partition's clock pin through
# a BUFx12 beside it.
proc clock_buffer {name master source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc clock_chain {name source from_x to_x y} {
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / 55000.0)))}]
  set net $source
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {round($from_x + ($to_x - $from_x) * $step / double($steps))}]
    set net [clock_buffer ${name}_$step BUFx12_ASAP7_75t_L $net $x $y]
  }
  return $net
}

if {[llength $bank_gates] > 0} {
  set gates [lsort -integer -index 1 [lmap entry $bank_gates {
    list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 0] [lindex $entry 1]
  }]]
  if {[llength $gates] != 4} {
    error "expected four partition clock gates, found [llength $gates]"
  }
  set trunk_y [expr {round([tcl::mathop::+ {*}[lmap entry $gates {lindex [[lindex $entry 0] getLocation] 1}]] / 4.0)}]
  set west_x [expr {([lindex $gates 0 1] + [lindex $gates 1 1]) / 2}]
  set east_x [expr {([lindex $gates 2 1] + [lindex $gates 3 1]) / 2}]
  set middle_x [expr {($west_x + $east_x) / 2}]
  set root [$block findNet [lindex $gates 0 2]]
  set start [clock_buffer clkbuf_trunk BUFx12_ASAP7_75t_L $root $middle_x $trunk_y]
  set branches [dict create \
    west [clock_chain clkbuf_trunk_west $start $middle_x $west_x $trunk_y] \
    east [clock_chain clkbuf_trunk_east $start $middle_x $east_x $trunk_y]]
  foreach entry $gates side {west west east east} {
    lassign $entry gate gate_x
    regexp {^g_bank\\?\[(\d)\\?\]} [$gate getName] -> bank
    set branch_x [expr {$side eq "west" ? $west_x : $east_x}]
    set tap [clock_chain clkbuf_trunk_bank$bank [dict get $branches $side] $branch_x $gate_x $trunk_y]
    [$gate findITerm CLK] connect $tap
    set gated [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    set pin_feed [clock_buffer clkbuf_bank_$bank BUFx12_ASAP7_75t_L $gated $x $y]
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] ne $gate && [$iterm getInst] ne [$block findInst clkbuf_bank_$bank]} {
        $iterm connect $pin_feed
      }
    }
    puts [format "fed %s from the trunk's %s branch at x = %.1f um" [$gate getName] $side [expr {$gate_x / 1000.0}]]
  }
  set trunk_count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_trunk*]]
  puts [format "clock trunk from x = %.1f um to branch points at %.1f and %.1f um, %d buffers" \
    [expr {$middle_x / 1000.0}] [expr {$west_x / 1000.0}] [expr {$east_x / 1000.0}] $trunk_count]
}

# Clock the registers beside the clamps from the trunk
# Each bank's registers get a buffer beside the bank's clock gate, fed from the gate's own clock, and a leaf buffer
# for each channel and 40 um of its length.

set leaves [dict create]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
foreach inst $channel_registers {
  regexp {^g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
  lassign [$inst getLocation] x y
  dict lappend leaves $bank,[expr {$y > $die_middle}],[expr {$x / 40000}] $inst
}
set trunks [dict create]
set trunk_cells {}
foreach entry $bank_gates {
  set gate [lindex $entry 0]
  regexp {^g_bank\\?\[(\d)\\?\]} [$gate getName] -> bank
  lassign [$gate getLocation] x y
  dict set trunks $bank [clock_buffer clkbuf_channel_$bank BUFx12_ASAP7_75t_L [[$gate findITerm CLK] getNet] $x $y]
  lappend trunk_cells [$block findInst clkbuf_channel_$bank]
}
# A leaf drives at most 32 registers. One 40 um column of the second partition's north channel held 67, and its
# pins saw 60.004 ps of transition at TT in sign-off, against 60 ps: a longer column is cut into equal runs along x.
set runs [dict create]
dict for {key registers} $leaves {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers]
  set parts [expr {([llength $sorted] + 31) / 32}]
  set size [expr {([llength $sorted] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set name [expr {$part == 0 ? $key : "$key.$part"}]
    dict set runs $name [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}
set leaves $runs
dict for {key registers} $leaves {
  lassign [split [string map {. _} $key] ,] bank north column
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $registers]
  set leaf [clock_buffer clkbuf_channel_${bank}_${north}_$column BUFx8_ASAP7_75t_L [dict get $trunks $bank] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach inst $registers {
    [$inst findITerm CLK] connect $leaf
  }
}
if {[llength $channel_registers] > 0} {
  puts "clocked [llength $channel_registers] registers beside the clamps through [dict size $leaves] leaves"
  repair_clock_nets -max_wire_length 60
}

# Delay the top's own tree to meet the partitions' flops
# A partition's flops are clocked its insertion delay after its clock pin. The view gives only the shortest and the
# longest clock tree path, and most flops lie near the longest: on the routed partition the flops' mean insertion at
# SS was 284.7 ps against 200.2 and 288.4 ps in its view. Taken as the middle of the two (249.9 ps from the early
# view), the estimate clocked the partitions' flops 81 to 98 ps after the top's mean on the routed top, against a
# bar of 50 ps. The longest path is taken instead. Buffers are added ahead of the top's tree, on every root load that
# is not on a partition's path, until the top's mean flop latency is within half a buffer of the partitions' mean
# flop latency.
proc flop_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $reference] || [string match DFF* $reference]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc insertion_delay {library_file} {
  set view [open $library_file]
  set text [read $view]
  close $view
  set start [string first "max_clock_tree_path" $text]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path in $library_file"
  }
  return $delay
}

if {[llength $bank_gates] > 0} {
  set bank_view [lsearch -inline $::env(MACRO_LIBS) *hzm_bank_SS.lib]
  set insertion [insertion_delay $bank_view]
  set bank_pins [get_pins u_bank*/clk]

  # Find the root loads on a partition's path
  set root_nets {}
  foreach inst [$block getInsts] {
    if {[string match *u_clock_mux/u_mux [$inst getName]]} {
      lappend root_nets [[$inst findITerm Y] getNet]
    }
  }
  # The wire buffers of the gates' long nets can also feed the top's own clock gates, so every net on a partition's
  # path counts, not only the root.
  set bank_nets $root_nets
  set bank_cells {}
  foreach entry $bank_gates {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    lappend bank_cells [lindex $entry 0]
    while {[lsearch -exact $root_nets $net] < 0} {
      lappend bank_nets $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "cannot trace the clock of [[lindex $entry 0] getName] to the root"
      }
      lappend bank_cells $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  set bank_nets [lsort -unique $bank_nets]

  # Keep the registers beside the clamps ahead of the chains, with the partitions' clock gates
  set bank_cells [concat $bank_cells $trunk_cells]

  # Time the trees in the functional mode
  # The flow's SDC leaves test_mode free, so the select input's data arrival would reach every clock pin through
  # the clock muxes and hide the clock arrivals.
  set ::clock_tree_built 1
  set func_sdc $::env(FLOW_DIR)/sdc/$::env(DESIGN_NAME)_func.sdc

  # Put a chain of buffers between a clock net and some of its loads
  proc insert_delay_chain {root loads count x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set feed $root
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master clkdelay_[incr ::delay_buffers]]
      set output [odb::dbNet_create $block [$buffer getName]_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set feed $output
    }
    foreach iterm $loads {
      $iterm connect $feed
    }
  }
  set ::delay_buffers 0
  for {set round 0} {$round < 3} {incr round} {
    read_sdc $func_sdc
    estimate_parasitics -placement
    set top_mean [mean_arrival [flop_clock_pins]]
    set bank_mean [expr {[mean_arrival $bank_pins] + $insertion}]
    set missing [expr {$bank_mean - $top_mean}]
    puts [format "top flops %.1f ps, partition flops %.1f ps (insertion %.1f ps), %d buffers added" \
      $top_mean $bank_mean $insertion $::delay_buffers]
    set count [expr {int(round($missing / 25.0))}]
    if {$count < 1} {
      break
    }

    # Put a chain ahead of every load that branches off a partition's path
    foreach root $bank_nets {
      set loads {}
      foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $bank_cells [$iterm getInst]] < 0} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      lassign [[lindex $loads 0] getAvgXY] found x y
      insert_delay_chain $root $loads $count $x $y
    }
  }
}

# Delay the registers beside the clamps to the partitions' flops
# Clocked straight from the trunk, they ran about 300 ps ahead of the top's registers, and their short paths into
# the top region, scan links among them, missed hold by up to 200 ps after the tree. Each partition's channel
# registers get a chain of buffers ahead of their own trunk buffer until their mean arrival is within one buffer of
# that partition's flops.
if {[llength $bank_gates] > 0} {
  foreach entry $bank_gates {
    set gate [lindex $entry 0]
    regexp {^g_bank\\?\[(\d)\\?\]} [$gate getName] -> bank
    set channel_buffer [$block findInst clkbuf_channel_$bank]
    set registers {}
    foreach inst $channel_registers {
      if {[regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]" [$inst getName]]} {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }
    for {set round 0} {$round < 3} {incr round} {
      read_sdc $func_sdc
      estimate_parasitics -placement
      set target [expr {[get_property [get_pins u_bank$bank/clk] arrival_max_rise] + $insertion}]
      set missing [expr {$target - [mean_arrival $registers]}]
      set count [expr {int(round($missing / 25.0))}]
      puts [format "bank %d channel registers %.1f ps, partition flops %.1f ps, %d buffers added" \
        $bank [mean_arrival $registers] $target [expr {max($count, 0)}]]
      if {$count < 1} {
        break
      }
      set input [$channel_buffer findITerm A]
      lassign [$channel_buffer getLocation] x y
      set first [expr {$::delay_buffers + 1}]
      insert_delay_chain [$input getNet] [list $input] $count $x $y
      for {set index $first} {$index <= $::delay_buffers} {incr index} {
        lappend bank_cells [$block findInst clkdelay_$index]
      }
    }
  }
}

# Delay the pm_clk tree to the core tree's depth
# In shift, scan_clk reaches both clock muxes at about the same time. The pm_clk tree is only a few buffers deep, so
# its flops would be clocked about 400 ps ahead of the core registers, and every shift path from them into the core
# tree would miss hold by that much. A chain of buffers after the pm_clk mux gives its tree the core tree's depth.
proc tree_depth {roots} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [flop_clock_pins] {
    set source [tree_source [[sta::sta_to_db_pin $pin] getNet]]
    if {[lsearch -exact $roots $source] >= 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no flop is clocked from [lmap net $roots {$net getName}]"
  }
  set root_arrival [get_property [get_pins -of_objects [get_nets [[lindex $roots 0] getName]] \
    -filter "direction == output"] arrival_max_rise]
  return [expr {[lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]] - $root_arrival}]
}

if {[llength $bank_gates] > 0} {
  set pm_roots {}
  foreach inst [$block getInsts] {
    if {[string match *u_pm_clock_mux/u_mux [$inst getName]]} {
      lappend pm_roots [[$inst findITerm Y] getNet]
    }
  }
  read_sdc $func_sdc
  estimate_parasitics -placement
  set core_depth [tree_depth $root_nets]
  set pm_depth [tree_depth $pm_roots]
  set count [expr {int(round(($core_depth - $pm_depth) / 25.0))}]
  puts [format "core tree %.1f ps deep, pm_clk tree %.1f ps, %d buffers added after the pm_clk mux" \
    $core_depth $pm_depth [expr {max($count, 0)}]]
  foreach root $pm_roots {
    set loads [lsearch -all -inline -not -exact [$root getITerms] [net_driver $root]]
    lassign [[net_driver $root] getAvgXY] found x y
    insert_delay_chain $root $loads $count $x $y
  }
  estimate_parasitics -placement
  puts [format "pm_clk tree now %.1f ps deep" [tree_depth $pm_roots]]
}

# Bring the port registers' leaves to the mean
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival of the registers, and the tree
# builder balances its sinks only coarsely: on a routed top the request unit's port registers came 57 ps late. A leaf
# whose port registers lie over 15 ps from the mean on the estimated wires is fed from one level higher in the tree
# when late, or through buffers ahead of it when early, if that brings it nearer the mean.
proc port_clock_pins {} {
  set inputs [get_ports -filter "direction == input" {req_* res_* axi_*}]
  set outputs [get_ports -filter "direction == output" {req_* res_* axi_*}]
  set flops [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    if {$cell ne ""} {
      dict set flops [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach pin [flop_clock_pins] {
    if {[dict exists $flops [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc iterm_arrival {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

if {[llength $bank_gates] > 0} {
  for {set round 0} {$round <= 3} {incr round} {
    read_sdc $func_sdc
    estimate_parasitics -placement
    set mean [mean_arrival [flop_clock_pins]]
    set leaves [dict create]
    set worst 0.0
    foreach pin [port_clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $arrival
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    puts [format "port registers on %d leaves, at most %.1f ps from the mean of %.1f ps" [dict size $leaves] $worst $mean]
    if {$round == 3} {
      break
    }
    set raised 0
    set delayed 0
    dict for {leaf arrivals} $leaves {
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      if {abs($offset) <= 15 || [net_driver $leaf] eq ""} {
        continue
      }
      set driver [net_driver $leaf]
      set input [clock_input [$driver getInst]]
      if {$input eq ""} {
        continue
      }
      if {$offset > 0} {
        set upper [net_driver [$input getNet]]
        if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
          continue
        }
        set upper_input [[$upper getInst] findITerm A]
        if {[lsearch -exact $bank_cells [$upper getInst]] >= 0 || [lsearch -exact $bank_nets [$upper_input getNet]] >= 0} {
          continue
        }
        set step [expr {[iterm_arrival $input] - [iterm_arrival $upper_input]}]
        if {abs($offset - $step) < abs($offset)} {
          $input connect [$upper_input getNet]
          incr raised
        }
      } else {
        set count [expr {int(round(-$offset / 25.0))}]
        if {$count > 0} {
          lassign [[$driver getInst] getLocation] x y
          insert_delay_chain [$input getNet] [list $input] $count $x $y
          incr delayed
        }
      }
    }
    puts "$raised leaves fed from a level higher, $delayed delayed"
    if {$raised + $delayed == 0} {
      break
    }
  }

  # Return to the flow's SDC
  unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
  unset -nocomplain ::sdc_mode
}

# Clock the bank clock enable with the bank clock gates
# The partitions' clock gates are clocked from the root, ahead of the top's flops, because the partitions' own trees
# follow them. The synchronizer that drives their enables is hung on the net that clocks the nearest gate, so the
# enable has a whole cycle to cross the die. Its input comes from pm_clk and is not timed. The placer left it by the
# power controller, 165 um from that gate, and the trunk buffer's wire to it gave its clock pins 129.7 ps of
# transition at TT against 60 ps: its flops are moved beside the gate, where the legalizer below seats them.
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
  lassign [$nearest getLocation] gate_x gate_y
  set offset 0
  foreach flop $sync_flops {
    [$flop findITerm CLK] connect $gate_clock
    incr offset [expr {[[$flop getMaster] getWidth] + 540}]
    $flop setLocation [expr {$gate_x - $offset}] $gate_y
    puts [format "clocked %s from %s, the clock of %s, and moved it to x = %.2f um" [$flop getName] \
      [$gate_clock getName] [$nearest getName] [expr {($gate_x - $offset) / 1000.0}]]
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
