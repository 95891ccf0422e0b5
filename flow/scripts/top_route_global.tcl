# Global route and repair of the top

# The partition's stage repairs every setup miss on the global route's wires. At the top each of its moves reroutes
# channel wires of up to 600 um, and its first pass over 2,448 endpoints had not ended after half an hour. The top
# repairs the worst fifth of its violating endpoints, in at most 20 passes, and leaves hold. The stage is the
# partition's until the repair. It becomes one script again when the partition is next rebuilt, since any change
# to the partition's script reruns the partition's routes.
source $::env(FLOW_DIR)/scripts/routed.tcl
load_routed_stage 4_cts

# Route signals on M2 up to M7, and keep M8 and M9 for power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -guide_file $::env(BUILD_DIR)/5_1_global_route.guide -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slack 5_1_routed

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_design.rpt

# Repair the worst setup misses on the routed wires
# A pin swap on a clamp would move its kept input wire (ODB-0373), so setup repair skips pin swaps. Hold is not
# repaired here. Hold repair took the hold TNS from -5.39 ns to -73.4 ps in about 550 iterations and then went on
# for 500 more without lowering it or reaching its buffer cap, since it took each new buffer out again. The delay
# cells that replaced it could not take their own names while the tree stage's cells held them, and renaming those
# stopped the incremental route in pin access (DRT-9419), so the misses wait for the ECO stage.
estimate_parasitics -global_routing
report_corner_slack 5_1_design
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_passes 20 -skip_pin_swap -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_timing.rpt

estimate_parasitics -global_routing
report_corner_slack 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_global_route
