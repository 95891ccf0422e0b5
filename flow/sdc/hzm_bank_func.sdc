# Esposende-HZM bank, functional mode

# Hold the scan muxes
# scan_en is low outside shift, so every register and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

set sdc_mode func
source [file join [file dirname [info script]] hzm_bank.sdc]
