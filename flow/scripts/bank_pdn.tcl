# hzm_bank taps and power grid

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_1_floorplan
set block [ord::get_db_block]

# Insert taps
# Row pieces narrower than the M5 strap pitch are dropped, since no strap would reach their rails.
# Endcaps are taps too, so a short row beside a memory is tapped at both ends.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 5.4

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# The M7 straps are the partition's supply pins, joined from M8 at the top. No signal is routed on M7 in the bank,
# so the pins alternate every 1.08 um and every memory has pins of both nets over its middle.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.54 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts to the deck's 45 nm, wider than pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Feed the row ends beside the memories
# A row stops short of a memory, up to 4.4 um from the nearest M5 pair, and the memory clock buffers placed there
# drew their current along the M1 and M2 rails alone. Each row end without a pair in its last 1.2 um gets one.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_32x46 fakeregfile_128x64}} {
    lappend memories $inst
  }
}
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / 1000.0}]
set core_east [expr {[$core xMax] / 1000.0}]
set pair_width 0.312

# Rows end at the tap halo beside each memory
set row_gap 2.16

# List the cell grid's M5 pairs, whose offset of 0.3 um locates the centre of the first strap
set pairs {}
for {set x [expr {$core_west + 0.3 - 0.06}]} {$x < $core_east} {set x [expr {$x + 5.4}]} {
  lappend pairs $x
}

# Add the missing pairs
foreach inst $memories {
  set box [$inst getBBox]
  set west_end [expr {[$box xMin] / 1000.0 - $row_gap}]
  set east_end [expr {[$box xMax] / 1000.0 + $row_gap}]
  foreach row_end [list $west_end $east_end] side {west east} {
    if {$row_end < $core_west + 1.08 || $row_end > $core_east - 1.08} {
      continue
    }
    set served 0
    foreach other $pairs {
      if {$side eq "west" && $other + $pair_width <= $row_end && $other + $pair_width >= $row_end - 1.2} {
        set served 1
      }
      if {$side eq "east" && $other >= $row_end && $other <= $row_end + 1.2} {
        set served 1
      }
    }
    if {$served} {
      continue
    }
    set start [expr {$side eq "west" ? $row_end - 0.054 - $pair_width : $row_end + 0.054}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
      -offset [format %.3f [expr {$start + 0.06 - $core_west}]]
    lappend pairs $start
    puts [format "M5 pair at %.3f um for the %s row end of %s" $start $side [$inst getName]]
  }
}

# Strap the memories
# One memory draws up to 4.8 mA through rails that the cell grid crossed once, so a memory grid adds M5 pairs every
# 1.08 um with one across the middle, and M6 every 3.24 um joined to the M7 pins above.
foreach {grid master} {tags fakeram_32x46 lines fakeregfile_128x64} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / 1000.0}]
  set offset [expr {fmod($width / 2 - 0.096, 1.08)}]
  set count [expr {int(($width - 0.3 - $pair_width - $offset) / 1.08) + 1}]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -halo {1.08 1.08 1.08 1.08}

  # Keep the last pair 0.3 um clear of the pin edge, which is the east edge of a mirrored memory
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset [format %.3f $offset] \
    -number_of_straps $count
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 3.24 -offset 0.5
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
