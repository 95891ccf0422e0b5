# Placed slack of one mode

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_timing_views
read_sdc $::env(MODE_SDC)
set_parasitics_model
estimate_parasitics -placement

# Report the mode's worst slacks
set mode [file rootname [file tail $::env(MODE_SDC)]]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $setup_wns $setup_tns $hold_wns]
