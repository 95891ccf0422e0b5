# hzm_top channel use

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(BUILD_DIR)/5_1_global_route.odb
set block [ord::get_db_block]

# Read the route guides
set guides {}
set channel [open $::env(BUILD_DIR)/5_1_global_route.guide]
set net ""
while {[gets $channel line] >= 0} {
  if {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    if {$layer in {M2 M4 M6}} {
      lappend guides [list $net $layer $x0 $y0 $x1 $y1]
    }
  } elseif {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  }
}
close $channel

proc tracks_between {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $low && $y < $high} {
      incr count
    }
  }
  return $count
}

# Count the nets that cross each channel
# Every bank has a channel to its north and south. Each is cut every 5 um along its length, a net counts once on
# each layer where its guide crosses the cut, and the busiest cut is reported against the channel's horizontal tracks.
set core [$block getCoreArea]
set report [open $::env(BUILD_DIR)/5_1_channels.txt w]
puts $report [format "%-28s %6s %6s %6s %6s %8s %8s %8s" channel cut_x M2 M4 M6 tracks use_all use_M4M6]
foreach bank [instances_of hzm_bank] {
  set box [$bank getBBox]
  foreach side {north south} low [list [$box yMax] [$core yMin]] high [list [$core yMax] [$box yMin]] {
    set capacity [dict create]
    foreach layer {M2 M4 M6} {
      dict set capacity $layer [tracks_between $layer $low $high]
    }
    set total_tracks [expr {[dict get $capacity M2] + [dict get $capacity M4] + [dict get $capacity M6]}]
    set upper_tracks [expr {[dict get $capacity M4] + [dict get $capacity M6]}]
    set local {}
    foreach guide $guides {
      lassign $guide net layer x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      if {$middle >= $low && $middle < $high && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        lappend local $guide
      }
    }
    set busiest {0 0 0 0 0}
    for {set x [expr {[$box xMin] + 2500}]} {$x < [$box xMax]} {incr x 5000} {
      set crossing [dict create M2 {} M4 {} M6 {}]
      foreach guide $local {
        lassign $guide net layer x0 y0 x1 y1
        if {$x0 <= $x && $x < $x1} {
          dict set crossing $layer $net 1
        }
      }
      set demand [dict create]
      foreach layer {M2 M4 M6} {
        dict set demand $layer [dict size [dict get $crossing $layer]]
      }
      set sum [expr {[dict get $demand M2] + [dict get $demand M4] + [dict get $demand M6]}]
      if {$sum > [lindex $busiest 0]} {
        set busiest [list $sum $x [dict get $demand M2] [dict get $demand M4] [dict get $demand M6]]
      }
    }
    lassign $busiest sum x m2 m4 m6
    set line [format "%-28s %6.1f %6d %6d %6d %6d %7.1f%% %7.1f%%" "[$bank getName] $side" [expr {$x / 1e3}] \
      $m2 $m4 $m6 $total_tracks [expr {100.0 * $sum / $total_tracks}] [expr {100.0 * ($m4 + $m6) / $upper_tracks}]]
    puts $report $line
    puts $line
  }
}

# Count overflowing cells of the routing grid
set overflow 0
if {[file exists $::env(BUILD_DIR)/4_congestion.rpt]} {
  set channel [open $::env(BUILD_DIR)/4_congestion.rpt]
  set overflow [llength [lsearch -all [split [read $channel] \n] *violation*]]
  close $channel
}
puts $report "congestion markers: $overflow"
close $report
puts "congestion markers: $overflow"
