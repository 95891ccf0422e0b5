# Block abstract

source $::env(FLOW_DIR)/scripts/common.tcl
set design $::env(DESIGN_NAME)
set corner $::env(LIB_CORNER)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(BUILD_DIR)}]

# Read the partition views of this corner
# The top's stages read the partition's slow view alone; its own views take the partition's view of their corner.
set macro_libs {}
foreach lib $::env(MACRO_LIBS) {
  set corner_lib [regsub {_SS\.lib$} $lib _${corner}.lib]
  lappend macro_libs [expr {[file exists $corner_lib] ? $corner_lib : $lib}]
}
set ::env(MACRO_LIBS) $macro_libs
read_db $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).odb
read_timing_views
set_parasitics_model
set ::clock_tree_built [expr {$::env(ABSTRACT_STAGE) ne "3_place"}]

# Read the constraints without their driving cells
# write_timing_model would count the clock port's driver into every arc and hide hold at the top.
set source [open $::env(SDC_FILE)]
set constraints [open $view_dir/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $view_dir/abstract_$corner.sdc

# Read the extracted wires of the routed block
# A partition before routing, used only to start the top early, gets estimated wires instead.
if {$::env(ABSTRACT_STAGE) eq "6_final"} {
  read_spef $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "wrote $view_dir/${design}_$corner.lib"

# Give the fast view each output's earliest arrival
# write_timing_model gives every output of a register the latest arrival from the clock pin, without derates, at each
# corner. The fast corner is timed for hold alone (the requirements' Targets), where the earliest arrival counts: at
# the partition's lb_data[28] the latest was 184.8 ps and the earliest 177.0 at FF, and the top read 15.4 ps more
# hold slack through this view than flat timing did from the partition's register into the top's. The fast view's
# output tables are therefore written again from the earliest arrival and its slew at each load of the table. The
# derates are unset first, as write_timing_model leaves them out: the top derates the view's arcs itself. The fast
# view is then optimistic for setup by the spread of those arrivals, and setup is a target at the slow corner. The
# early views, which the top reads up to its detailed route, keep write_timing_model's tables: the top's ECO after
# the route mends the paths across the boundaries against the routed partition's views.
if {$corner eq "FF" && $::env(ABSTRACT_STAGE) eq "6_final"} {
  unset_timing_derate
  set lib_file $view_dir/${design}_$corner.lib
  set file [open $lib_file]
  set lines [split [read $file] \n]
  close $file

  # Find the clock-to-output tables and the loads that they index
  set pin_name ""
  set arc_type ""
  set related ""
  set tables {}
  set loads {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin_name]} {
      set arc_type ""
      set related ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set arc_type ""
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> arc_type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{} $line -> table] &&
              $arc_type eq "rising_edge"} {
      set index_line [lindex $lines [expr {$i + 1}]]
      set values_line [lindex $lines [expr {$i + 2}]]
      if {![regexp {^\s*index_1\("([^"]+)"\);} $index_line -> index] ||
          ![regexp {^(\s*)values\("[^"]+"\);} $values_line]} {
        error "abstract: the $table table of $pin_name in $lib_file was not understood"
      }
      set index [lmap value [split $index ,] {string trim $value}]
      lappend tables [list [expr {$i + 2}] $pin_name $related $table $index]
      foreach load $index {
        dict set loads $load 1
      }
    }
  }
  if {![llength $tables]} {
    error "abstract: no clock-to-output table found in $lib_file"
  }

  # Time the earliest arrival from the related clock pin and its slew at each load
  set clocks_at {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clocks_at [get_full_name $source] $clock
    }
  }
  set earliest {}
  foreach load [dict keys $loads] {
    set_load $load [all_outputs]
    foreach entry $tables {
      lassign $entry line_number pin_name related table
      if {![dict exists $clocks_at $related]} {
        error "abstract: $related, the clock pin of $pin_name's arc, has no clock"
      }
      set port [get_ports $pin_name]
      set edge [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
      if {[string match *transition $table]} {
        set value [get_property [sta::get_port_pin $port] slew_min_$edge]
      } else {
        set value ""
        foreach clock [dict get $clocks_at $related] {
          foreach path [find_timing_paths -from $clock -${edge}_to $port -path_delay min -unconstrained] {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            if {$value eq "" || $arrival < $value} {
              set value $arrival
            }
          }
        }
      }
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "abstract: no $table of $pin_name from $related timed at $load fF"
      }
      dict set earliest $pin_name $related $load $table $value
    }
  }

  # Write the tables again
  set rewritten 0
  foreach entry $tables {
    lassign $entry line_number pin_name related table index
    set values {}
    foreach load $index {
      lappend values [format %.5f [dict get $earliest $pin_name $related $load $table]]
    }
    regexp {^(\s*)} [lindex $lines $line_number] -> indent
    lset lines $line_number "${indent}values(\"[join $values ,]\");"
    incr rewritten
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "wrote $rewritten clock-to-output tables of $lib_file from the earliest arrivals"
}

# Write the layout view once
# write_abstract_lef bloats every occupied layer to one box around the block's shapes, which the routed block's
# filler and wires widen: the early view's box ended at x = 144.456 um and the routed one's at 144.467 um. The top is
# placed and routed against the early view, so each box is set here to the outline less a margin at the west and
# east edges, which no later stage of the block can change. The margin is routing space that the partition leaves
# free: the top's nets from the north channel to the south channel cross there on M3 and M5 (with no margin, the
# top's global route overflowed by 125 over the first partition). The stage stops if the block's own box enters
# the margin. The top is the block that the chip receives, and its own wires run to its edges, so its boxes cover the
# whole outline.
set edge_margin [expr {$design eq "hzm_bank" ? 0.72 : 0.0}]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set x_min [expr {double([$die xMin]) / $unit + $edge_margin}]
  set x_max [expr {double([$die xMax]) / $unit - $edge_margin}]
  set y_min [expr {double([$die yMin]) / $unit}]
  set y_max [expr {double([$die yMax]) / $unit}]
  set box [format "RECT  %g %g %g %g ;" $x_min $y_min $x_max $y_max]
  set file [open $view_dir/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set obs 0
  set widened 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obs 1
    } elseif {$obs && [regexp {^\s*END\s*$} $line]} {
      set obs 0
    } elseif {$obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$x1 < $x_min - 1e-6 || $x2 > $x_max + 1e-6 || $y1 < $y_min - 1e-6 || $y2 > $y_max + 1e-6} {
        error "abstract: obstruction $x1 $y1 $x2 $y2 enters the edge margin of $edge_margin um"
      }
      set line $indent$box
      incr widened
    }
    lappend out $line
  }
  if {$widened == 0} {
    error "abstract: no obstruction found in $view_dir/$design.lef"
  }
  set file [open $view_dir/$design.lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "wrote $view_dir/$design.lef, $widened obstructions set to $box"
}
