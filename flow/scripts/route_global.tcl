# Global route and repair

source $::env(FLOW_DIR)/scripts/routed.tcl
load_routed_stage 4_cts

# Route signals on M2 up to the level's top layer
# A partition keeps M7 for its supply pins, and the top keeps M8 and M9 for power.
set top_layer [expr {$::env(DESIGN_NAME) eq "hzm_bank" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
# The detailed router clears a few hundred overflows of the global route, so the flow goes on with them and the
# report names where they are.
global_route -guide_file $::env(BUILD_DIR)/5_1_global_route.guide -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slack 5_1_routed

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_design.rpt

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 4 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_timing.rpt

estimate_parasitics -global_routing
report_corner_slack 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_global_route
