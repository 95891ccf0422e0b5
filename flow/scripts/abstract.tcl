# Partition abstract

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).odb
read_timing_views
set_parasitics_model
set ::clock_tree_built [expr {$::env(ABSTRACT_STAGE) ne "3_place"}]

# Read the constraints without their driving cells
# write_timing_model would count the clock port's driver into every arc and hide hold at the top.
set source [open $::env(SDC_FILE)]
set constraints [open $::env(BUILD_DIR)/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(BUILD_DIR)/abstract.sdc

# Read the extracted wires of the routed partition
# A partition before routing, used only to start the top early, gets estimated wires instead.
if {$::env(ABSTRACT_STAGE) eq "6_final"} {
  read_spef $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
set corner $::env(LIB_CORNER)
write_timing_model -library_name hzm_bank_$corner -cell_name hzm_bank $::env(BUILD_DIR)/hzm_bank_$corner.lib
puts "wrote $::env(BUILD_DIR)/hzm_bank_$corner.lib"

# Write the layout view once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/hzm_bank.lef
  puts "wrote $::env(BUILD_DIR)/hzm_bank.lef"
}
