# Placement reports

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 3_place
estimate_parasitics -placement
set block [ord::get_db_block]
set report_file $::env(BUILD_DIR)/3_place_report.txt

# Time the placed design at SS with ideal clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/3_place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $::env(BUILD_DIR)/3_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(BUILD_DIR)/3_place_electrical.txt
check_setup -verbose > $::env(BUILD_DIR)/3_place_check_setup.txt
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]

# Split setup slack by kind of path
proc worst_setup_slack {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}
set internal_wns [worst_setup_slack -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set input_wns [worst_setup_slack -from [all_inputs] -to [all_registers -data_pins]]
set output_wns [worst_setup_slack -from [all_registers -clock_pins] -to [all_outputs]]

# Count cells by kind and threshold flavor
set counts [dict create cells 0 flops 0 clock_gates 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  switch -glob $name {
    *_75t_L {dict incr counts LVT}
    *_75t_R {dict incr counts RVT}
    *_75t_SL {dict incr counts SLVT}
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set die [$block getDieArea]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]
set region_lines {}

# Split the top's utilization into the top region and the channels
set banks [instances_of hzm_bank]
if {[llength $banks] == 4} {
  set top_west [[[lindex $banks 1] getBBox] xMax]
  set top_east [[[lindex $banks 2] getBBox] xMin]
  set region_area [expr {($top_east - $top_west) * [$core dy] / 1e6}]
  set bank_area 0.0
  foreach bank $banks {
    set bank_area [expr {$bank_area + [[$bank getBBox] getDX] * [[$bank getBBox] getDY] / 1e6}]
  }
  set channel_area [expr {$core_area - $region_area - $bank_area}]
  set region_used 0.0
  set channel_used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "hzm_bank"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set center [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    if {$center > $top_west && $center < $top_east} {
      set region_used [expr {$region_used + $area}]
    } else {
      set channel_used [expr {$channel_used + $area}]
    }
  }
  lappend region_lines [format "top region    %.1f%% of %.1f um2 (%.2f um wide)" \
    [expr {100 * $region_used / $region_area}] $region_area [expr {($top_east - $top_west) / 1e3}]]
  lappend region_lines [format "channels      %.1f%% of %.1f um2" [expr {100 * $channel_used / $channel_area}] $channel_area]
}

# Write the summary
set lines [list \
  [format "design        %s" $::env(DESIGN_NAME)] \
  [format "die           %.2f x %.2f um" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]] \
  [format "core          %.2f x %.2f um (%.1f um2)" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] $core_area] \
  [format "cells         %d (%.1f um2), flops %d, clock gates %d" [dict get $counts cells] $cell_area [dict get $counts flops] [dict get $counts clock_gates]] \
  [format "taps          %d (%.1f um2)" [dict get $counts taps] $tap_area] \
  [format "macros        %d (%.1f um2)" [dict get $counts macros] $macro_area] \
  [format "utilization   %.1f%%" $utilization] \
  {*}$region_lines \
  [format "flavors       LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_share] \
  [format "setup         WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns] \
  [format "setup WNS     register to register %s ps, input to register %s ps, register to output %s ps" \
    $internal_wns $input_wns $output_wns] \
  [format "hold          WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]]
set channel [open $report_file w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel

# Log the run for the integrator
set channel [open $::env(BUILD_DIR)/../flow_runs.txt a]
puts $channel [format "%s %s place: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cells %d, cell area %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $::env(DESIGN_NAME) $setup_wns $setup_tns $hold_wns \
  [dict get $counts cells] $cell_area $utilization $slvt_share]
close $channel

write_def $::env(BUILD_DIR)/3_place.def
