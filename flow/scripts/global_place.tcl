# Global placement

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_3_scan
set block [ord::get_db_block]

# Set the density target
# It is at least 0.6, so the top's logic stays in clusters instead of spreading along the channels, and a tenth
# above the padded cells' share of the free rows where that is higher.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
set padding 2
set site_width 0.054
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set width [expr {[$master getWidth] / 1e3 + $padding * $site_width}]
    set cell_area [expr {$cell_area + $width * [$master getHeight] / 1e3}]
  }
}
set density [format %.2f [expr {min(0.95, max(0.6, $cell_area / $row_area + 0.1))}]]
puts "cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, density target $density"

# Place cells
global_placement -timing_driven -routability_driven -density $density -pad_left [expr {$padding / 2}] \
  -pad_right [expr {$padding / 2}]

save_stage 3_1_global_place
