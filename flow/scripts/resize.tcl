# Electrical repair

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 3_2_scan_chain
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance, fanout and long wires
repair_design

# Spread tie cells
repair_tie_fanout -separation 5 [tie_pin TIELO L]
repair_tie_fanout -separation 5 [tie_pin TIEHI H]

global_connect
save_stage 3_3_resize
