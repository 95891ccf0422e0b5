# Via resistance for extraction

# Give the cut layers the platform's via resistance
# The technology LEF gives its cut layers none, so extraction took every via as a short.
set rc_file [open $platform_dir/setRC.tcl]
set cut_layers 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cut_layers
  }
}
close $rc_file
if {$cut_layers == 0} {
  error "via_resistance: no via resistance in $platform_dir/setRC.tcl"
}
puts "via_resistance: $cut_layers cut layers"
