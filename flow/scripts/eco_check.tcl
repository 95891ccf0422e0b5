# Check of the ECO's changed nets against every wire

# The ECO stage lists the box around its changed nets and the nets that it rewired. Its router never saw the
# detached wires, so this session checks the saved layout in that box. The checker also marks pairs of wires that
# the router passed: about 300 pairs of unchanged wires on the top, and on the partition one corner spacing on M3
# between a split net and a kept one that the router counted clean. Every marker is listed, those on rewired nets
# by name, and the layout is judged by sign-off's DRC, which reads the streamed layout.
source $::env(FLOW_DIR)/scripts/common.tcl
set file [open $::env(BUILD_DIR)/5_3_eco_rewired.txt]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] eq "none"} {
  puts "eco_check: the ECO changed no net"
  exit
}
if {![regexp {^box (\S+) (\S+) (\S+) (\S+)$} [lindex $lines 0] -> x1 y1 x2 y2]} {
  error "eco_check: no box in 5_3_eco_rewired.txt"
}
set rewired [dict create]
foreach line [lrange $lines 1 end] {
  if {![regexp {^net (.+)$} $line -> name]} {
    error "eco_check: unread line in 5_3_eco_rewired.txt: $line"
  }
  dict set rewired $name 1
}
read_db $::env(BUILD_DIR)/5_3_eco.odb
drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $::env(BUILD_DIR)/5_3_eco_check.rpt
set report [open $::env(BUILD_DIR)/5_3_eco_check.rpt]
set markers 0
set on_changed 0
foreach line [split [read $report] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  incr markers
  foreach source [split [string trim $sources]] {
    if {[string match net:* $source] && [dict exists $rewired [string map {\\ {}} [string range $source 4 end]]]} {
      incr on_changed
      puts "eco_check: marker on a rewired net, left to sign-off's DRC: [string trim $sources]"
      break
    }
  }
}
close $report
puts "eco_check: $markers markers around the [dict size $rewired] changed nets, $on_changed of them on a rewired net"
