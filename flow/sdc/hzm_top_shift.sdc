# Esposende-HZM top, scan shift mode

# Select the shift clock
# With test_mode high the scan clock muxes pass scan_clk to every register, the clamps are transparent and the
# supply request is forced on.
set_case_analysis 1 [get_ports test_mode]

# Hold the scan muxes
# scan_en stays high for the whole shift, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Hold the resets
# The tester keeps both resets inactive while shifting, so the reset gating at the ports is transparent.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports pm_rst_n]

set sdc_mode shift
source [file join [file dirname [info script]] hzm_top.sdc]
