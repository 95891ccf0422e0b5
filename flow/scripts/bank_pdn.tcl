# hzm_bank taps and power grid

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_1_floorplan

# Insert taps
# Row pieces narrower than the M5 strap pitch are dropped, since no strap would reach their rails.
# Endcaps are taps too, so a short row beside a memory is tapped at both ends.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 5.4

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# The M7 straps are the partition's supply pins, joined from M8 at the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.768 -pitch 10.8 -offset 2.7 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts to the deck's 45 nm, wider than pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join memory supplies
# The memories' M4 rails meet the cell grid's M5 straps that cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_32x46 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
