# Scan chain stitching

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 3_1_global_place
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Trace a net through gates to a partition pin
# Scan outputs of a partition reach the top's ports through its clamps, so the trace passes any gate that has no clock.
proc reaches_partition {net direction {depth 16}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] ne $direction} {
      continue
    }
    if {[$master isBlock]} {
      return 1
    }
    if {$depth == 0 || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    foreach next_pin [$inst getITerms] {
      set next [$next_pin getNet]
      if {[$next_pin getSigType] ne "SIGNAL" || [$next_pin getIoType] eq $direction || $next eq "NULL"} {
        continue
      }
      if {[reaches_partition $next $direction [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc remove_dangling_drivers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        return
      }
      set driver $iterm
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Find synchronizer instances in the netlist
# The flat database keeps instance paths but not module names, so they are read from the synthesized netlist.
proc synchronizer_paths {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set children {}
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
      set module [plain $name]
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s*(\\?\S+)\s+(\\?\S+)\s*\($} $line -> type instance]} {
      dict lappend children $module [list [plain $type] [plain $instance]]
    }
  }
  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    foreach child [dict get $children $module] {
      lassign $child type instance
      if {![dict exists $children $type]} {
        continue
      }
      if {[string match hzm_sync* $type]} {
        lappend found $prefix$instance
      } else {
        lappend pending [list $type $prefix$instance/]
      }
    }
  }
  return $found
}

# Mark synchronizer first stages
# A first stage is a flop in a synchronizer whose data comes from outside it.
set first_stages {}
set synchronizers [synchronizer_paths $::env(BUILD_DIR)/1_synth.v]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [plain [$inst getName]]
  foreach path $synchronizers {
    if {[string first $path/ $name] != 0} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    foreach iterm [$data getITerms] {
      set source [plain [[$iterm getInst] getName]]
      if {[$iterm getIoType] eq "OUTPUT" && [string first $path/ $source] != 0} {
        dict set first_stages $name 1
      }
    }
    if {[llength [$data getBTerms]]} {
      dict set first_stages $name 1
    }
  }
}
puts "found [llength $synchronizers] synchronizers with [dict size $first_stages] first stages"

# Choose this level's chains
# A chain whose ports already run through a partition belongs to that partition.
set chains {}
for {set c 0} {[set scan_in [$block findBTerm scan_in\[$c\]]] ne "NULL"} {incr c} {
  set scan_out [$block findBTerm scan_out\[$c\]]
  if {[reaches_partition [$scan_in getNet] INPUT] || [reaches_partition [$scan_out getNet] OUTPUT]} {
    continue
  }
  set pin_x [lindex [$scan_in getFirstPinLocation] 1]
  lappend chains [list $pin_x $c]
}
set chains [lsort -integer -index 0 $chains]
set chain_count [llength $chains]

# Collect scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
puts "stitching $flop_count flops into $chain_count chains"

# Set aside the flops off the core tree
# The clock-enable synchronizer hangs on a partition clock gate's clock (clock_tree.tcl), about 400 ps ahead of the
# core registers, and the pm_clk tree meets the core tree only on average. A link from an early flop to a late one
# misses hold by the difference, and one the other way round holds by it, so these flops close a chain, the
# pm_clk flops first and the synchronizer last.
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [plain [[$iterm getInst] getName]]
    }
  }
  return ""
}
set early {}
set late {}
foreach entry $flops {
  set inst [lindex $entry 2]
  if {[string match *u_pm_clock_mux/u_mux [clock_driver $inst]] || \
      [string match u_pm_ctrl/u_sync_clock/* [plain [$inst getName]]]} {
    lappend early $entry
  } else {
    lappend late $entry
  }
}
set flops $late
set flop_count [llength $flops]
puts "[llength $early] flops off the core tree close a chain"

# Order each chain by location
# Flops are cut into vertical slices of equal count, and each slice is walked down its west half and up its east half.
set flops [lsort -integer -index 0 $flops]
set chain_orders {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $flop_count / $chain_count}]
  set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
  set slice [lrange $flops $first $last]
  set half [expr {[llength $slice] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 1 [lrange $slice $half end]]
  set order [lmap entry [concat $west $east] {lindex $entry 2}]

  # Close the first chain whose slice reaches their mean x
  if {[llength $early]} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap entry $early {lindex $entry 0}]] / [llength $early]}]
    if {$mean_x <= [lindex $slice end 0] || $k == $chain_count - 1} {
      set gate_clocked {}
      set pm_clocked {}
      foreach entry [lsort -integer -index 1 $early] {
        if {[string match u_pm_ctrl/u_sync_clock/* [plain [[lindex $entry 2] getName]]]} {
          lappend gate_clocked [lindex $entry 2]
        } else {
          lappend pm_clocked [lindex $entry 2]
        }
      }
      set order [concat $order $pm_clocked $gate_clocked]
      set early {}
    }
  }

  # End the chain on its last flop that is not a synchronizer first stage
  set end [expr {[llength $order] - 1}]
  set i $end
  while {$i > 0 && [dict exists $first_stages [plain [[lindex $order $i] getName]]]} {
    incr i -1
  }
  if {$i != $end} {
    set moved [lindex $order $i]
    set order [linsert [lreplace $order $i $i] end $moved]
  }
  lappend chain_orders [list [lindex $chains $k 1] $order]
}

if {[llength $early]} {
  error "[llength $early] flops off the core tree were left out of every chain"
}

# Stitch the chains
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach entry $chain_orders {
  lassign $entry c order
  set previous [[$block findBTerm scan_in\[$c\]] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan_out]
    }
    set previous [$output getNet]
    puts $report "$c [$flop getName]"
  }

  # Move the scan output port onto the last flop
  set scan_out [$block findBTerm scan_out\[$c\]]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dangling_drivers $old_net
  puts "chain $c: [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $report

remove_idle_ties
global_connect
save_stage 3_2_scan_chain
