# Flat timing of the top with its four partitions

set check_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $check_dir]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set started [clock seconds]
set faults {}

proc progress {text} {
  global started
  puts [format "-- %4d s %s" [expr {[clock seconds] - $started}] $text]
  flush stdout
}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT $text"
}

proc conclude {} {
  global faults mode corner started
  set seconds [expr {[clock seconds] - $started}]
  if {[llength $faults]} {
    puts "flat FAIL $mode $corner: [llength $faults] faults, $seconds s"
    exit 1
  }
  puts "flat PASS $mode $corner: $seconds s"
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read the corner's cell views and the memories' single view
# Only the liberty warnings about timing groups on output ports are silenced, since they describe the kit's files.
progress "reading the $corner views"
suppress_msg 1212
set mended_dir $report_dir/liberty_${mode}_$corner
file mkdir $mended_dir
foreach flavor {LVT RVT SLVT} {
  foreach lib [lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*]] {
    # Mend the clock gates' falling arcs in a run-time copy
    # Their condition disables the default arc, so a gate whose test enable is held at 1 in shift would pass no
    # rising edge and leave every register behind it untimed.
    if {[string match *_SEQ_* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count} {
        set lib $mended_dir/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
        progress "mended $count clock gate arcs in [file tail $lib]"
      }
    }
    read_liberty $lib
  }
}
foreach memory {fakeram_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $library_dir/$memory.lib
}
if {[llength [get_libs *]] < 10} {
  fault "found only [llength [get_libs *]] libraries for the $corner corner"
  conclude
}

# Link the top with the partition's own netlist
progress "linking $::env(TOP_NETLIST) with $::env(BANK_NETLIST)"
foreach netlist [list $::env(BANK_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist] || [catch {read_verilog $netlist} message]} {
    fault "netlist $netlist can't be read"
    conclude
  }
}
if {[catch {link_design hzm_top} message] || [catch {get_cells u_bank0}]} {
  fault "hzm_top does not link: $message"
  conclude
}
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {![llength $cell] || [get_property $cell ref_name] ne "hzm_bank" || ![get_property $cell is_hierarchical]} {
    fault "$bank is not a copy of the partition's netlist"
  }
}

# Allow black boxes for physical cells alone
set leaves 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr missing $cell
    }
  }
}
if {[dict size $missing]} {
  fault "cells without a timing view: [join [dict keys $missing] {, }]"
}
progress "linked $leaves leaf instances"

# Read the parasitics of the top and of each partition copy
progress "reading $::env(TOP_SPEF)"
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fault "$::env(TOP_SPEF) can't be read: $message"
}
foreach bank $banks {
  progress "reading $::env(BANK_SPEF) at $bank"
  if {[catch {read_spef -path $bank $::env(BANK_SPEF)} message]} {
    fault "$::env(BANK_SPEF) can't be read at $bank: $message"
  }
}

# Check that every loaded net carries parasitics
# Unused memory outputs and unconnected inputs drive no load, so the estimate and the extraction leave them out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count listed partial]} {
  fault "the parasitic annotation report was not understood: [string range $text 0 200]"
} else {
  set loaded {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set driver [get_full_name $pin]
    set others [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}]
    set loads [llength [lsearch -all -inline -not -exact $others $driver]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    fault "[llength $loaded] loaded drivers without parasitics and $partial partly annotated: [join [lrange $loaded 0 2] {, }]"
  } else {
    progress "every loaded net carries parasitics ($count drivers without load left out)"
  }
}

# Read the mode's constraints
# Once the tree is built the SDC propagates every clock and sets port budgets against the mean arrival. Placed
# netlists have no tree, so their clocks stay ideal.
progress "reading the $mode constraints"
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL_CLOCKS)}]
if {!$::clock_tree_built} {
  puts "NOTE  ideal clocks and placement estimates of the parasitics: the figures are for development only"
}
# Take the port budgets' reference among the top's own registers
# The SDC's at_mean_arrival takes the register nearest the mean clock arrival among the registers that the session
# times. Sign-off and the flow time the top against the partitions' timing views, so they rank the top's registers
# alone, and the integration notes give that register to the neighbours. Here the partitions' registers are linked
# too: ranked with them, the reference at FF in shift was a partition register clocked well before the top's port
# registers, and the input ports read -19.9 ps of hold where sign-off read +2.2. While the constraints are read,
# the register list that at_mean_arrival asks for therefore leaves out every register inside a partition, so that
# both runs time the ports from the same register.
rename ::sta::all_registers ::sta::all_registers_linked
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_linked {*}$args]
  if {[lindex [info level -1] 0] ne "::clock_arrival::latencies" && [lindex [info level -1] 0] ne "latencies"} {
    return $found
  }
  set top [sta::top_instance]
  return [lmap pin $found {expr {[[$pin instance] parent] eq $top ? $pin : [continue]}}]
}
set sdc_failed [catch {read_sdc $project_dir/flow/sdc/hzm_top_${mode}.sdc} message]
rename ::sta::all_registers ""
rename ::sta::all_registers_linked ::sta::all_registers
if {$sdc_failed} {
  fault "the $mode constraints can't be read: $message"
  conclude
}
if {$::clock_tree_built} {
  set references [lsort [array names ::clock_arrival::chosen]]
  if {![llength $references]} {
    fault "the $mode constraints took no reference register for the port budgets"
  }
  foreach key $references {
    lassign [split $key ,] clock register
    set pin $::clock_arrival::chosen($key)
    if {[[$pin instance] parent] ne [sta::top_instance]} {
      fault "the reference of $clock, $register, lies inside a partition"
    }
    puts "NOTE  port budgets on $clock count from $register, the top's register nearest the mean arrival of the\
      top's registers, as sign-off takes it against the partitions' views"
  }
}
# The SDC sets the output ports' loads, which are timed wrongly until the top's wires are read again.
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fault "$::env(TOP_SPEF) can't be read again: $message"
}

# Time every path
progress "timing"
sta::find_timing
set results {}
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || $worst > 1e20} {
    fault "$check: no constrained path in $mode"
    continue
  }
  dict set results $check [list $worst $total]
  puts [format "RESULT %s %s %s WNS %s ps TNS %s ps" $mode $corner $check [ps $worst] [ps $total]]
  if {$worst < 0} {
    fault "$check slack [ps $worst] ps in $mode at $corner"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/${mode}_${corner}_$check.txt
}

# Report the worst paths across each partition's boundary
progress "timing the partition boundaries"
foreach bank $banks {
  foreach direction {input output} way {in out} {
    set pins [get_pins -quiet $bank/* -filter "direction == $direction"]
    if {![llength $pins]} {
      fault "$bank has no $direction pins"
      continue
    }
    foreach side {max min} check {setup hold} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts "BOUNDARY $bank $way $check: no constrained path"
        # Only closed clamps may leave a partition's outputs untimed.
        if {$direction eq "input" || $mode ne "bank_off"} {
          fault "no $check path crosses $bank's $direction pins in $mode"
        }
        continue
      }
      if {$direction eq "output" && $mode eq "bank_off"} {
        fault "$bank's outputs still reach the top in $mode, so the clamps are not closed"
      }
      set path [lindex $paths 0]
      puts [format "BOUNDARY %s %s %s slack %.1f ps from %s to %s" $bank $way $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      report_checks -through $pins -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 1 \
        >> $report_dir/${mode}_${corner}_boundary.txt
    }
  }
}

conclude
