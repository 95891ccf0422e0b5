# Electrical repair

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 3_2_scan_chain

# Split the scan enable by region
# Timing-driven placement buffered the scan enable of the top into a chain of 935 buffers, 117 deep, which took
# 7.3 ns from its port in the north-west corner. That tree is removed, and its flops are split into 40 um squares,
# each behind a buffer at its flops' centre, so that repair builds one short tree per square and a trunk to them.
proc enable_sinks {net} {
  global enable_buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_buffers $inst
      set sinks [concat $sinks [enable_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

if {$::env(DESIGN_NAME) eq "hzm_top"} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm scan_en] getNet]
  set enable_buffers {}
  set sinks [enable_sinks $enable_net]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $enable_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set square 40000
  set regions [dict create]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend regions [expr {$x / $square}],[expr {$y / $square}] $iterm
  }
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  dict for {region iterms} $regions {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name scan_enable_[string map {, _} $region]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set region_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm connect $region_net
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $region_net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
  puts "removed [llength $enable_buffers] scan enable buffers and split [llength $sinks] loads into\
    [dict size $regions] regions"
}

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Repair slew, capacitance, fanout and long wires
repair_design

# Spread tie cells
repair_tie_fanout -separation 5 [tie_pin TIELO L]
repair_tie_fanout -separation 5 [tie_pin TIEHI H]

global_connect
save_stage 3_3_resize
