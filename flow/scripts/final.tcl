# Fill and final views

source $::env(FLOW_DIR)/scripts/routed.tcl
load_routed_stage $::env(FINAL_SOURCE)

# Fill the empty sites
# Decaps go first, so that the gaps left after them take the plain fillers. Each threshold flavor has its own
# implant layer, so a gap beside a cell of that flavor needs a filler of it.
set fill_masters {}
foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavor {R L SL} {
    lappend fill_masters ${pattern}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Write the database, layout and netlist
save_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/6_final.v

# Extract the wires and time both corners on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef
report_corner_slack 6_final
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
