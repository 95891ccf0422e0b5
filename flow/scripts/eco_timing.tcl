# Endpoint timing for the ECO stages

# Worst hold slack of one endpoint at SS and FF
# A search to one endpoint is quick on the top, where a search through a pin is not.
proc endpoint_hold_slack {pin} {
  set worst 1e9
  foreach corner {SS FF} {
    foreach path [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
