# Detailed placement

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 3_3_resize

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
