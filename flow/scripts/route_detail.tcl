# Detailed route

source $::env(FLOW_DIR)/scripts/routed.tcl
read_db $::env(BUILD_DIR)/5_1_global_route.odb
read_repair_views

# Route on the global route's layers
# The tech LEF of the kit carries no antenna rules and no diode cell, so there is no antenna repair here.
set top_layer [expr {$::env(DESIGN_NAME) eq "hzm_bank" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -droute_end_iter 64 \
  -output_drc $::env(BUILD_DIR)/5_2_route_drc.rpt -output_maze $::env(BUILD_DIR)/5_2_maze.log -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/5_2_antennas.rpt

save_stage 5_2_route
