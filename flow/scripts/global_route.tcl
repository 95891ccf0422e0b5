# hzm_top global route

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 3_place
set block [ord::get_db_block]

# Route on M2 to M7
# M8 and M9 carry power only. Clock nets have no tree yet, so nets of more than 500 pins are left out.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $::env(BUILD_DIR)/4_groute.guide -skip_large_fanout_nets 500 \
  -congestion_iterations 20 -congestion_report_file $::env(BUILD_DIR)/4_congestion.rpt -allow_congestion -verbose
save_stage 4_groute
