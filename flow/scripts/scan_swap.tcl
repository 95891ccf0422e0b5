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
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name
  incr swapped
}
puts "swapped $swapped flops to scan flops"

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
