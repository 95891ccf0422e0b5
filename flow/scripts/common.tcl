# Shared flow procedures

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_flavors {LVT RVT SLVT}

proc read_physical_views {} {
  global platform_dir threshold_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    set tag [string map {VT {}} $flavor]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Read one corner only, since several corners in a session mix their clock latencies
proc read_timing_views {} {
  global platform_dir threshold_flavors
  set corner $::env(LIB_CORNER)
  suppress_message STA 1212
  foreach flavor $threshold_flavors {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*]] {
      read_liberty $lib
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# Estimate clock wires on M5, where the tree runs, instead of the platform's far higher default
proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Keep repair off scan flops, clock gates and DFFHQx4, which has no scan twin
proc set_cell_limits {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc load_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
  read_timing_views
  read_sdc $::env(SDC_FILE)
  set_parasitics_model
  set_cell_limits
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  puts "wrote $::env(BUILD_DIR)/$name.odb"
}

# Flops are counted at the size of their scan twins, which replace them before placement.
proc synthesized_area {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] eq "hzm_bank"} {
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set scan_twin [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]
    if {$scan_twin ne [$master getName]} {
      set area [expr {[[[ord::get_db] findMaster $scan_twin] getArea] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  return [list $cell_area $macro_area]
}

# Mirror two macros about a logic column
proc place_pair {instances column_x y column_width} {
  set left [lindex $instances 0]
  set right [lindex $instances 1]
  set width [expr {[[$left getMaster] getWidth] / 1000.0}]
  set left_x [expr {$column_x - $column_width / 2 - $width}]
  set right_x [expr {$column_x + $column_width / 2}]
  place_macro -macro_name [$left getName] -location [list [snap $left_x 0.054] $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [snap $right_x 0.054] $y] -orientation R0
  puts "placed [$left getName] and [$right getName] about x = $column_x"
}

proc snap {value pitch} {
  return [format %.3f [expr {round($value / $pitch) * $pitch}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        puts "removed idle tie [$inst getName]"
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

proc tie_pin {cell port} {
  set lib_cell [lindex [get_lib_cells */${cell}x1_ASAP7_75t_L] 0]
  return [get_name [get_property $lib_cell library]]/${cell}x1_ASAP7_75t_L/$port
}
