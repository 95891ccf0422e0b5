# Netlist with supply ports

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(BUILD_DIR)/6_final.odb

# Write the netlist with its supply connections
# The power intent needs the supply pins of every cell. Fillers, taps and decaps stay out, as in the plain netlist.
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_pg.v
puts "wrote $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_pg.v"
