# Top power intent with the partitions on the always-on net

upf_version 2.1

# Power domains
# The top region, the channel logic, the clamps and the staging SRAMs stay on VDD. The four partition copies
# share VDD_HZ, which the board regulator switches at the request of pm_pwr_req and acknowledges on pm_pwr_ack, so
# the design holds no power switch.
create_power_domain PD_TOP -elements {.}
create_power_domain PD_BANK -elements {u_bank0 u_bank1 u_bank2 u_bank3}

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_HZ
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_HZ
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_HZ -ports VDD_HZ
connect_supply_net VSS -ports VSS

# Join the partition supply pins
connect_supply_net VDD -ports {u_bank0/VDD u_bank1/VDD u_bank2/VDD u_bank3/VDD}
connect_supply_net VSS -ports {u_bank0/VSS u_bank1/VSS u_bank2/VSS u_bank3/VSS}

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_BANK -primary_power_net VDD -primary_ground_net VSS

# Supply states at the SS, typical and FF voltages
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_HZ -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Power-state table by mode
# Shift has the supplies of func, because test_mode forces pm_pwr_req to 1 and opens the clamps.
create_pst hzm_modes -supplies {VDD VDD_HZ VSS}
add_pst_state func -pst hzm_modes -state {ON ON GND}
add_pst_state bank_off -pst hzm_modes -state {ON OFF GND}
add_pst_state shift -pst hzm_modes -state {ON ON GND}

# Clamp every partition output
# The clamps already stand in the RTL, one AND2 per output bit in each bank port
# (g_bank[0..3].u_port/u_clamp/g_bit[0..84].u_and), so these strategies describe them and no tool may insert others.
# They are AND2x2_ASAP7_75t_R in the netlist. Slew repair on the placed top drives some long channel wires from
# AND2x4 and AND2x6 (22 of 340 in the build of commit e75697a), and the flow may change a clamp's threshold
# flavor, so every size and flavor that it can pick is named.
# Each bank port drives its clamps from a register of its own beside them, so each partition instance has its own
# strategy and pass net, which is low while that bank is not on. The net is named as the flat database spells it,
# with the generate block's brackets escaped.
foreach bank {0 1 2 3} {
    set_isolation iso_bank${bank}_outputs -domain PD_BANK -elements u_bank$bank \
        -isolation_power_net VDD -isolation_ground_net VSS \
        -applies_to outputs -clamp_value 0 \
        -isolation_signal [format {g_bank\[%d\].u_port/clamp_pass} $bank] -isolation_sense low \
        -location parent
}
use_interface_cell clamp_and -strategy {iso_bank0_outputs iso_bank1_outputs iso_bank2_outputs iso_bank3_outputs} \
    -domain PD_BANK -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R
        AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L
        AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# Leave partition inputs unclamped
# An unpowered input draws no current, and the top holds every valid into a bank at 0 while the bank is not on.
set_isolation iso_bank_inputs -domain PD_BANK -applies_to inputs -no_isolation
