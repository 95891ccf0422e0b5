# Top views for integration

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# Write the layout view
write_abstract_lef -bloat_occupied_layers $views/hzm_top.lef
puts "wrote $views/hzm_top.lef"

# Write the pin order along each edge
# The raster engine takes the north edge and the L2 crossbar stop the south edge, each in order of x.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
    } else {
      set edge east
    }
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    lappend pins [list $edge $x $y [$bterm getName] [$layer getName]]
  }
}
set order [open $views/hzm_top_pins.txt w]
puts $order "# edge x_um y_um pin layer"
foreach edge {north south west east} {
  set edge_pins [lsearch -all -inline -index 0 $pins $edge]
  set sort_index [expr {$edge in {north south} ? 1 : 2}]
  foreach pin [lsort -real -index $sort_index $edge_pins] {
    puts $order [format "%s %.3f %.3f %s %s" {*}$pin]
  }
}
close $order
puts "wrote $views/hzm_top_pins.txt with [llength $pins] pins"
