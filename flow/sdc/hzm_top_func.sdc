# Esposende-HZM top, functional mode

# Select the functional clocks
# With test_mode low the scan clock muxes pass clk and pm_clk, the clamps follow the sequencer and the supply
# request is the sequencer's own.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan muxes
# scan_en is low outside shift, so every register and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Hold the scan inputs
# The chip's test access keeps scan_in low outside shift, so the chains' first registers see no data at clk's rate.
set_case_analysis 0 [get_ports scan_in*]

set sdc_mode func
source [file join [file dirname [info script]] hzm_top.sdc]
