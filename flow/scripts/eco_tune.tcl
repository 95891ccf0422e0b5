# Setup recovery on the routed ECO by threshold flavor

# The ECO stage times its new cells before they have wires, and its route then costs setup: on the top the checked
# delay cells in front of the AXI input registers kept 5 ps of setup slack before the route and the routed top read
# -18.7 ps at SS on 27 of them (u_axi_rd/response_data[181]: the HB1xp67_R took 52.3 ps behind the slow slope of
# the HB4xp67_R before it, against 32 ps counted). This stage reads the routed database with its extracted wires
# and speeds up the paths short of setup by threshold flavor, which keeps every wire: each round takes the slowest
# cell of each failing path one flavor faster (R to L to SL), reads the wires again, and undoes a swap whose
# endpoint's hold slack at SS or FF fell under the floor or under its value before the swap. Swaps are then undone,
# last first, while either corner's worst hold slack lies below the floor and below its value before this stage.

source $::env(FLOW_DIR)/scripts/routed.tcl
source $::env(FLOW_DIR)/scripts/eco_timing.tcl
load_routed_stage 5_3_eco
proc refresh_eco_parasitics {} {
  read_spef $::env(BUILD_DIR)/5_3_eco.spef
}
refresh_eco_parasitics
report_corner_slack 5_3_routed

# Paths under 5 ps of setup slack are sped up, since sign-off extracts the wires itself and read up to 2.9 ps off
# this flow's timing on the top.
recover_setup 8 5.0 3.0 refresh_eco_parasitics eco_tune
report_corner_slack 5_3_tuned
save_stage 5_3_eco
