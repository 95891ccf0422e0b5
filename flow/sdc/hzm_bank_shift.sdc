# Esposende-HZM bank, scan shift mode

# Hold the scan muxes
# scan_en stays high for the whole shift, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set sdc_mode shift
source [file join [file dirname [info script]] hzm_bank.sdc]
