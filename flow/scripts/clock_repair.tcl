# Timing repair after the clock tree

source $::env(FLOW_DIR)/scripts/routed.tcl
load_routed_stage 4_1_clock_tree
estimate_parasitics -placement
report_corner_slack 4_1_clock_tree

# Free the delay cells for hold repair
# The kit's HB delay cells fall under the *xp* sizes that synthesis avoids, but one of them replaces several
# buffers on a short scan path.
unset_dont_use [get_lib_cells */HB*]

# Repair setup, then hold at both corners
# The margins cover the drop from placement estimates to extracted wires, and the few picoseconds of hold that a
# partition loses when it is timed flat inside the top.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 6 -max_buffer_percent 20 -verbose

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack 4_cts
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

save_stage 4_cts
