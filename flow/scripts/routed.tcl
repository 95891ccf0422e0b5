# Procedures of the stages after placement

source $::env(FLOW_DIR)/scripts/common.tcl

# Read the slow and fast corners for repair
# Setup is repaired at SS and hold at both. A memory with one view gets that view at both corners.
proc read_repair_views {} {
  global platform_dir threshold_flavors
  suppress_message STA 1212
  define_corners SS FF
  foreach corner {SS FF} {
    foreach flavor $threshold_flavors {
      foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $::env(MACRO_LIBS) {
      set corner_lib [regsub {_SS\.lib$} $lib _${corner}.lib]
      read_liberty -corner $corner [expr {[file exists $corner_lib] ? $corner_lib : $lib}]
    }
  }
}

# Load a stage after the clock tree, with both corners and propagated clocks
proc load_routed_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
  read_repair_views
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_parasitics_model
  set_cell_limits
}

# Report slack at both corners
proc corner_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_corner_slack {stage} {
  foreach corner {SS FF} {
    puts [format "%s %s setup WNS %.1f ps hold WNS %.1f ps" $stage $corner \
      [corner_slack $corner max] [corner_slack $corner min]]
  }
  puts [format "%s setup TNS %.1f ps hold TNS %.1f ps" $stage \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}
