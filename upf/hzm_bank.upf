# Esposende-HZM bank partition power intent

upf_version 2.1

# Power domain
# The partition is one domain. Its outputs are clamped in the top, and nothing is retained.
create_power_domain PD_BANK -elements {.}

# Supply ports and nets
# The top joins VDD to its switched VDD_HZ.
create_supply_port VDD
create_supply_port VSS
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_BANK -primary_power_net VDD -primary_ground_net VSS

# Supply states at the SS, typical and FF voltages
add_port_state VDD -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Power-state table
create_pst hzm_bank_states -supplies {VDD VSS}
add_pst_state on -pst hzm_bank_states -state {ON GND}
add_pst_state off -pst hzm_bank_states -state {OFF GND}
