# Esposende-HZM bank constraints

source /opt/signoff/sdc.tcl

# Read alone, as place and route does, this file leaves scan_en free and times every path at clk's period. The
# shift clock arrives on the same pin ten times slower, so that also covers the scan paths. A sign-off mode sets
# its case analysis and its name first, then sources it.
if {![info exists sdc_mode]} {
    set sdc_mode implementation
}
set clock [expr {$sdc_mode eq "shift" ? "scan_clk" : "clk"}]

# Create the clock
set period [dict get {clk 1000 scan_clk 10000} $clock]
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Propagate it once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tag and line SRAMs have a typical view alone, so they get twice the derate of the kit's cells.
set memories [get_lib_cells {*/fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Boundary budget
# The far bank's signals cross about 300 um of channel in the top, so every bank input arrives 500 ps after the
# clock. Outputs also pass a clamp and are due 600 ps before it.
set outside [at_mean_arrival $clock]
set boundary_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 500 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Relax the scan enable
# scan_en switches between shift and capture at scan_clk's rate, so place and route gives its paths ten clk cycles
# instead of buffering its whole fanout for one. Every sign-off mode holds it constant.
if {$sdc_mode eq "implementation"} {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}
