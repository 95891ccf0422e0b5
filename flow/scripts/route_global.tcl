# Global route and repair

source $::env(FLOW_DIR)/scripts/routed.tcl
source $::env(FLOW_DIR)/scripts/mend_hold.tcl
load_routed_stage 4_cts
set top_level [expr {$::env(DESIGN_NAME) eq "hzm_top"}]

# Route signals on M2 up to the level's top layer
# A partition keeps M7 for its supply pins, and the top keeps M8 and M9 for power. The router weighs each net's
# resistance, since the partition's setup fell from +13.1 ps after the tree to -165.6 ps on the first global route's
# wires, most of it on long nets in M2 and M3, and the top's from -41.6 to -152.8 ps without it.
set resistance -resistance_aware
set top_layer [expr {$::env(DESIGN_NAME) eq "hzm_bank" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Leave the partition's M2 to pin access
# Two thirds of the 13,385 violations after the partition's first detailed routing pass were on M2, which the
# global route had filled to half its tracks, and each of the first four passes took 27 to 47 minutes. The
# partition's global route takes half of M2 and 30% of M3 away, which its upper layers absorb. The top keeps the
# common setting, since its channels need their M2 tracks.
if {!$top_level} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
}
pin_access
# The detailed router clears a few hundred overflows of the global route, so the flow goes on with them and the
# report names where they are.
global_route -guide_file $::env(BUILD_DIR)/5_1_global_route.guide -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt -allow_congestion {*}$resistance -verbose
estimate_parasitics -global_routing
report_corner_slack 5_1_routed

# Keep repair off the scan enable nets that cross a partition
# The tree's trunk from placement has nets that run from one channel to the other round a partition. Repair on the
# global route's wires split one of them beside the partition, and the router then stopped on the new net
# (GRT-0183, heap underflow during 3D maze routing). Only the nets with pins both north and south of the partitions
# are held: the scan enable is held constant outside shift, which runs at 100 MHz, so they wait for the routed ECO,
# which splits any net whose routed slew is still too slow. Holding the whole tree left 94 of its nets to the ECO,
# whose 390 split buffers crowded the scan registers until a scan enable pin had no access point (DRT-1231).
proc scan_enable_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set nets [concat $nets [scan_enable_nets [[$inst findITerm Y] getNet]]]
    }
  }
  return $nets
}
proc crosses_partitions {net bottom top} {
  set north 0
  set south 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    if {[$box yMin] >= $top} {
      set north 1
    }
    if {[$box yMax] <= $bottom} {
      set south 1
    }
  }
  return [expr {$north && $south}]
}
proc hold_scan_enable {held} {
  if {$::env(DESIGN_NAME) ne "hzm_top"} {
    return
  }
  set block [ord::get_db_block]
  set bottom {}
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hzm_bank"} {
      set box [$inst getBBox]
      set bottom [expr {$bottom eq {} ? [$box yMin] : min($bottom, [$box yMin])}]
      set top [expr {$top eq {} ? [$box yMax] : max($top, [$box yMax])}]
    }
  }
  if {$bottom eq {}} {
    error "hold_scan_enable: no partition found"
  }
  set nets {}
  foreach net [scan_enable_nets [[$block findBTerm scan_en] getNet]] {
    if {[crosses_partitions $net $bottom $top]} {
      $net setDoNotTouch $held
      lappend nets [$net getName]
    }
  }
  puts "[expr {$held ? "holding" : "releasing"}] [llength $nets] scan enable nets that cross a partition: [join $nets { }]"
}
hold_scan_enable 1

# Repair slew and capacitance on the routed wires
# Every change to the netlist is made inside an incremental route: the legalizer's move of a delay cell created
# before -start_incremental crashed the router's callback three times at the top (grt::GlobalRouter::addDirtyNet).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental {*}$resistance -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_design.rpt

# Repair setup on the routed wires
# At the top each move reroutes channel wires of up to 600 um, and a first pass over its 2,448 violating endpoints
# had not ended after half an hour. The top repairs the worst fifth of them in at most 20 passes. A pin swap on a
# clamp would move its kept input wire (ODB-0373), so the top skips pin swaps.
estimate_parasitics -global_routing
report_corner_slack 5_1_design
unset_dont_use [get_lib_cells */HB*]
set setup_options [expr {$top_level ? {-repair_tns 20 -max_passes 20 -skip_pin_swap} : {-repair_tns 100}}]
global_route -start_incremental
repair_timing -setup -setup_margin 5 {*}$setup_options -verbose

# Let hold mending reach the scan enable pins
hold_scan_enable 0

# Repair hold on the routed wires
# A hold buffer may not take a path within 20 ps of its setup limit, which the detailed route still lowers. The
# top's hold repair took the hold TNS from -5.39 ns to -73.4 ps and then ran 500 iterations without gain or reaching
# its buffer cap, so the top mends hold with delay cells at the endpoints alone. Each round of mending routes its
# cells before the next one is timed, since the estimate on global routes refuses nets without one (EST-0104).
proc route_new_cells {} {
  global resistance
  detailed_placement
  global_route -end_incremental {*}$resistance -allow_congestion \
    -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_timing.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
if {$top_level} {
  route_new_cells
  mend_hold route_new_cells mend_route
} else {
  repair_timing -hold -setup_margin 20 -hold_margin 4 -max_buffer_percent 20
}

# Repair slew that the timing repair left
# After the top's mending, repair_design refused the global route's parasitics (EST-0104), even with every delay
# cell routed and timed again, so at the top it judges slew on placement estimates.
detailed_placement
global_route -end_incremental {*}$resistance -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_timing.rpt
estimate_parasitics [expr {$top_level ? "-placement" : "-global_routing"}]
hold_scan_enable 1
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental {*}$resistance -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_slew.rpt

estimate_parasitics -global_routing
report_corner_slack 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_scan_enable 0
save_stage 5_1_global_route
