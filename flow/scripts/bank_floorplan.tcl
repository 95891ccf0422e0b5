# hzm_bank floorplan

source $::env(FLOW_DIR)/scripts/common.tcl
read_physical_views
read_timing_views
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design hzm_bank
set block [ord::get_db_block]

# Measure cell and macro area
lassign [synthesized_area] cell_area macro_area
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the core at the starting utilization
# The height is set by the die's 80 um less two 10 um channels, and the width follows from area.
set utilization 0.53
set margin 1.08
set core_height 58.32
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place memories
# Tags line the north side and data memories the south side. Each pair of ways is mirrored about a logic column, so
# both pin edges face it.
set tags [instances_of fakeram_32x46]
set lines [instances_of fakeregfile_128x64]
if {[llength $tags] != 4 || [llength $lines] != 4} {
  error "expected four tag and four line memories, found [llength $tags] and [llength $lines]"
}

# The column's M3 and M5 tracks take the 424 pins of a data pair at about 40%.
set column_width 21.6
set tag_height [expr {[[[lindex $tags 0] getMaster] getHeight] / 1000.0}]
set tag_y [snap [expr {$margin + $core_height - $tag_height}] 0.27]
if {$tag_y + $tag_height > $margin + $core_height} {
  set tag_y [format %.3f [expr {$tag_y - 0.27}]]
}
set line_y $margin
foreach pair {0 1} {
  set column_x [expr {$margin + $core_width * (1 + 2 * $pair) / 4.0}]
  place_pair [lrange $tags [expr {2 * $pair}] [expr {2 * $pair + 1}]] $column_x $tag_y $column_width
  place_pair [lrange $lines [expr {2 * $pair}] [expr {2 * $pair + 1}]] $column_x $line_y $column_width
}
foreach inst [concat $tags $lines] {
  $inst setPlacementStatus FIRM
}

# Place pins by interface
# Requests, results, clock, reset and scan enter from the north channel, line and fill buses from the south.
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(lb_|fb_)} $name]} {
    lappend south_pins $name
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

puts "north pins [llength $north_pins], south pins [llength $south_pins]"
save_stage 2_1_floorplan
