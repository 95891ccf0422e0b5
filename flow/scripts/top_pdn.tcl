# hzm_top taps, power grid and bumps

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_1_floorplan
set block [ord::get_db_block]

# Insert taps
# Row pieces narrower than the M5 strap pitch are dropped, since no strap would reach their rails.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 5.4

# Place the power-management output gates beside their pins
# pm_off_ack and pm_pwr_req fall from pm_rst_n through one gate each, within 400 ps of the pin. With those gates
# in the top region the paths ran 700 um and missed by 408 ps, and with the channels' west end left open the
# global placer drew bank port logic there too. Each gate is fixed in a free site of a tapped row near its pin,
# two sites from any other cell, since the later stages legalize with one site of padding on either side.
set padding 108
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach port {pm_off_ack pm_pwr_req} {
  set bterm [$block findBTerm $port]
  set gate ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no gate drives $port"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set placed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {$placed || abs($y - $pin_y) > 2000 || [$row_box xMin] > 0 || ![dict exists $occupied $y]} {
      continue
    }
    for {set x 2160} {$x + $width <= [$row_box xMax] && $x < 20000 && !$placed} {incr x 54} {
      set free 1
      foreach span [dict get $occupied $y] {
        if {$x < [lindex $span 1] + $padding && $x + $width + $padding > [lindex $span 0]} {
          set free 0
        }
      }
      if {$free} {
        $gate setOrient [$row getOrient]
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        set placed 1
        puts "placed [$gate getName] for $port at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
      }
    }
  }
  if {!$placed} {
    error "no free site beside $port"
  }
}

# Connect supplies
# The partitions' own VDD pins join the switched VDD_HZ, every other VDD pin the always-on VDD.
# The first rule that matches a pin wins, so the partition rule comes first.
set banks [instances_of hzm_bank]
set bank_pattern "^([join [lmap inst $banks {regsub -all {[][\\.]} [$inst getName] {\\&}}] |])\$"
odb::dbNet_create $block VDD_HZ
add_global_connection -net VDD_HZ -inst_pattern $bank_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_HZ

# Build the cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.768 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Build the supply mesh
# M8 and M9 carry VDD, VSS and VDD_HZ side by side over the whole die. VDD so reaches the channel cells
# over many parallel straps across the banks, not along the channels alone.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 8.4 -offset 1.0 -nets {VDD VSS VDD_HZ}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 8.4 -offset 1.0 -nets {VDD VSS VDD_HZ}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M7 supply pins to the mesh
define_pdn_grid -name banks -voltage_domains CORE -macro -cells hzm_bank
add_pdn_connect -grid banks -layers {M7 M8}

# Join the staging memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
foreach net {VDD VDD_HZ VSS} {
  check_power_grid -net $net
}

# Place bumps on a 50 um grid
# Power and VSS alternate in a checkerboard. A power bump feeds VDD over the top region and VDD_HZ elsewhere.
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set pitch 50.0
set columns [expr {int(round(($die_width - 60) / $pitch)) + 1}]
set first_x [expr {($die_width - $pitch * ($columns - 1)) / 2}]
set rows [list [expr {$die_height / 2 - $pitch / 2}] [expr {$die_height / 2 + $pitch / 2}]]
set top_west [expr {[[[lindex $banks 1] getBBox] xMax] / 1000.0}]
set top_east [expr {[[[lindex $banks 2] getBBox] xMin] / 1000.0}]
set bumps {}
for {set c 0} {$c < $columns} {incr c} {
  set x [expr {$first_x + $c * $pitch}]
  foreach y $rows r {0 1} {
    if {($c + $r) % 2 == 0} {
      set net VSS
    } elseif {$x > $top_west && $x < $top_east} {
      set net VDD
    } else {
      set net VDD_HZ
    }
    lappend bumps [list $net $x $y]
  }
}

# Write the feed points
# Each bump feeds the M9 straps of its net under its 16 um pad, at five points along each strap.
set pad 16.0
set sources [dict create VDD {} VDD_HZ {} VSS {}]
foreach bump $bumps {
  lassign $bump net x y
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      if {abs($strap_x - $x) > $pad / 2 || [$box yMin] / 1000.0 > $y - $pad / 2 || [$box yMax] / 1000.0 < $y + $pad / 2} {
        continue
      }
      foreach step {-2 -1 0 1 2} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $pad / 4}]]
      }
    }
  }
}
set channel [open $::env(BUILD_DIR)/bumps.toml w]
puts $channel "# Bump feed points of hzm_top, written by flow/scripts/top_pdn.tcl"
puts $channel "\[power\]"
dict for {net points} $sources {
  puts $channel "sources.$net = \[[join $points {, }]\]"
  puts "bump feed points on $net: [llength $points]"
}
close $channel
set channel [open $::env(BUILD_DIR)/bumps.txt w]
foreach bump $bumps {
  puts $channel [format "%-6s %7.2f %6.2f" {*}$bump]
}
close $channel

save_stage 2_2_pdn
