# Global placement

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_3_scan
set block [ord::get_db_block]

# Set the density target
# It is a twentieth above the padded cells' share of the free rows, so that cells spread evenly. Rows under a soft
# blockage, the top's channels, are not free.
proc overlap {box blockage_box} {
  set dx [expr {min([$box xMax], [$blockage_box xMax]) - max([$box xMin], [$blockage_box xMin])}]
  set dy [expr {min([$box yMax], [$blockage_box yMax]) - max([$box yMin], [$blockage_box yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy / 1e6 : 0.0}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set row_area [expr {$row_area - [overlap $box [$blockage getBBox]]}]
    }
  }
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
set density [format %.2f [expr {min(0.95, $cell_area / $row_area + 0.05)}]]
puts "cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the free rows, density target $density"

# Place cells
global_placement -timing_driven -routability_driven -density $density -pad_left [expr {$padding / 2}] \
  -pad_right [expr {$padding / 2}]

save_stage 3_1_global_place
