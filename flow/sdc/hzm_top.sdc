# Esposende-HZM top constraints

source /opt/signoff/sdc.tcl

# Read alone, as place and route does, this file defines every clock and leaves test_mode and scan_en free, so that
# repair covers the shift paths too. A sign-off mode sets its case analysis and its name first, then sources it.
if {![info exists sdc_mode]} {
    set sdc_mode implementation
}
set functional [expr {$sdc_mode ne "shift"}]
set shifting [expr {$sdc_mode in {shift implementation}}]

# Create the clocks
if {$functional} {
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name pm_clk -period 20000 [get_ports pm_clk]
}
if {$shifting} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate them once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Separate functional and shift clocks
# clk and pm_clk reach every register through a scan clock mux that passes scan_clk instead while test_mode is 1,
# so no path is ever launched by one side and captured by the other.
if {$functional && $shifting} {
    set_clock_groups -logically_exclusive -group {clk pm_clk} -group {scan_clk}
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Limit every transition to the cells' own limit
# The partitions' and memories' views give their pins no limit, so repair left a 300 um net into a partition's
# input unbuffered, with 1.9 ns of transition at the pin.
set_max_transition 320 [current_design]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging SRAM has a typical view alone, so it gets twice the derate of the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Ports on clk
if {$functional} {
    set outside [at_mean_arrival clk]

    # Request and result ports
    set raster_inputs [get_ports -filter "direction == input" {req_* res_*}]
    set raster_outputs [get_ports -filter "direction == output" {req_* res_*}]
    set_input_delay {*}$outside -max 400 $raster_inputs
    set_input_delay {*}$outside -min 0 $raster_inputs
    set_output_delay {*}$outside -max 400 $raster_outputs
    set_output_delay {*}$outside -min 0 $raster_outputs

    # AXI master
    set axi_inputs [get_ports -filter "direction == input" axi_*]
    set axi_outputs [get_ports -filter "direction == output" axi_*]
    set_input_delay {*}$outside -max 550 $axi_inputs
    set_input_delay {*}$outside -min 0 $axi_inputs
    set_output_delay {*}$outside -max 550 $axi_outputs
    set_output_delay {*}$outside -min 0 $axi_outputs

    # Scan outputs in mission mode
    # Nothing samples scan_out outside shift, and the far banks' chains cross the whole die to reach it, so only its
    # hold is checked against clk.
    if {!$shifting} {
        set_output_delay {*}$outside 0 [get_ports scan_out*]
        set_false_path -setup -to [get_ports scan_out*]
    }
}

# Ports on pm_clk
if {$functional} {
    # Power-management handshake
    # The chip's power controller may sit far off on its own branch of pm_clk, so pm_off_req gets half of the 20 ns
    # period outside. pm_off_ack and pm_pwr_req also fall at once from pm_rst_n through the sequencer's reset
    # synchronizer, and that path's 1 ns bound counts their output delay, so they leave 600 ps outside and 400 ps for
    # the synchronizer's clear arc and the gates to the pins.
    set outside [at_mean_arrival pm_clk]
    set_input_delay {*}$outside -max 10000 [get_ports pm_off_req]
    set_input_delay {*}$outside -min 0 [get_ports pm_off_req]
    set_output_delay {*}$outside -max 600 [get_ports {pm_off_ack pm_pwr_req}]
    set_output_delay {*}$outside -min 0 [get_ports {pm_off_ack pm_pwr_req}]

    # Bound the crossings between clk and pm_clk
    # Every functional path between the two clocks ends in a synchronizer, and the scan links between them carry
    # data only in shift, so each is held to 1 ns of its own delay with no hold check, since the clocks have no phase
    # relation.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pm_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks pm_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pm_clk]
    set_false_path -hold -from [get_clocks pm_clk] -to [get_clocks clk]
}

# Ports on scan_clk
# While shifting, the tester reaches the ports through the chip's test access logic, which is given 4 ns of the
# 10 ns shift period on each side. Shift mode times every data port to scan_clk. Place and route, which also has
# the functional clocks, times every data input, the scan ports and the test controls on scan_clk. It once left the
# data inputs out: repair then never saw their hold in shift, where the reference register is clocked through the
# scan clock's own buffers ahead of the mux, and sign-off read -10.9 ps at FF from axi_bresp[1] into the write
# unit. Its data outputs stay on clk alone, since the resets reach some of them within a 1 ns bound that a 4 ns
# output delay would break.
if {$shifting} {
    set outside [at_mean_arrival scan_clk]
    set test_inputs [get_ports -filter "direction == input" {req_* res_* axi_* pm_off_req scan_in*}]
    if {$functional} {
        set test_inputs [concat $test_inputs [get_ports {scan_en test_mode}]]
        set test_outputs [get_ports scan_out*]
    } else {
        set test_outputs [all_outputs]
    }
    set_input_delay {*}$outside -max 4000 -add_delay $test_inputs
    set_input_delay {*}$outside -min 0 -add_delay $test_inputs
    set_output_delay {*}$outside -max 4000 -add_delay $test_outputs
    set_output_delay {*}$outside -min 0 -add_delay $test_outputs

    # Leave test_mode to scan_out untimed in place and route
    # test_mode is set before a test starts and held through it, and every sign-off mode holds it constant by case
    # analysis, so no path starts from it at speed. Timed from the west edge through a far bank's clamp gate and its
    # scan output clamp and back to scan_out, it asked repair for 7 ns inside 2 ns.
    if {$functional} {
        set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]
    }
}

# Bound the asynchronous inputs
# The resets and the supply acknowledge have no clock, so each is held to 1 ns of its own delay with no hold check.
# pm_pwr_ack enters a synchronizer. Each reset clears its synchronizers at once, and their outputs close the port
# handshakes and the two power outputs, so the bound runs on through the synchronizers' clear arcs to those ports.
# OpenSTA searches no path through a clear arc unless told to.
set ::sta_preset_clear_arcs_enabled 1
set asynchronous [get_ports {rst_n pm_rst_n pm_pwr_ack}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# Leave reset assertion into registers untimed
# Through the clear arcs the resets reach every register that the synchronized resets clear. A synchronizer holds
# its output low for at least two edges of its clock after the input rises, so each register takes the reset at a
# later edge whatever the assertion's delay, and the release is timed from the synchronizer's own clock. The clears
# of the synchronizers' own stages keep the 1 ns bound, since a stage that cleared late after a short pulse would
# release its domain an edge early.
set synchronizer_clears [all_registers -async_pins]
set reset_data_pins [lmap pin [all_registers -data_pins] {
    if {[lsearch -exact $synchronizer_clears $pin] >= 0} continue
    set pin
}]
set_false_path -from [get_ports {rst_n pm_rst_n}] -to $reset_data_pins
