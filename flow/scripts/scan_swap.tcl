# Scan flop swap

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_2_pdn
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin
# The instance is rebuilt rather than swapped, because the twin has two more pins.
# SDFH has only QN, like DFFHQN, so data polarity is unchanged and chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(L|R|SL)$} $name -> edge drive flavor]} {
    # Keep the reset synchronizers' flops out of the chains
    # Their asynchronous clear has no scan twin in the kit, and in test mode each synchronizer passes its reset pin.
    if {[regexp {^DFFASRHQN} $name] && [string match *u_sync_*reset* [$inst getName]]} {
      continue
    }
    if {[regexp {^DFF} $name]} {
      error "[$inst getName] ($name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${flavor}]
  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${inst_name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Keep a flop that an earlier stage fixed in place
  if {[$inst isPlaced]} {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Bypass clock gates that are always enabled
# Logic optimization after clock gating can leave a gate whose enable is tied high. OpenSTA passes no clock edge
# through such a gate, so its flops would go untimed, and the flops are moved onto the gate's input clock instead.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    continue
  }
  set tied_high 0
  foreach iterm [$enable getITerms] {
    if {[string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied_high 1
    }
  }
  if {!$tied_high} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  puts "bypassed [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "bypassed $bypassed always enabled clock gates"

# Join clock gate test enables to scan_en
# Synthesis ties them low, so the gates open during shift only once they reach scan_en.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net eq "NULL"} {
    $enable_pin connect $scan_enable
    incr joined
    continue
  }
  foreach driver [$net getITerms] {
    if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $enable_pin disconnect
      $enable_pin connect $scan_enable
      incr joined
      break
    }
  }
}
puts "joined $joined clock gate test enables to scan_en"

# Remove ties left without loads
remove_idle_ties

global_connect
save_stage 2_3_scan
