# Esposende-HZM top, banks-off mode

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

# Close the clamps
# Only the clamp gates' pass pins are held, which cuts every bank output at its clamp. The bank clock gates stay
# free, so the banks' input pins keep their clock and their checks.
set_case_analysis 0 [get_pins {g_bank*/u_clamp/*/B}]

set sdc_mode bank_off
source [file join [file dirname [info script]] hzm_top.sdc]
