# Placement gate

source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_timing_views
set block [ord::get_db_block]
set failures {}

# Read the constraints and keep what they say
# A name that matches nothing only warns in OpenSTA, so the warnings are collected and counted here.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {not found|matches nothing|no objects} $sdc_messages]
puts "constraints matching nothing: $unmatched"
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

# Find unconstrained endpoints
# The asynchronous inputs and the first stage of each synchronizer are bounded by set_max_delay, which OpenSTA
# still lists as unconstrained or without an input delay.
set asynchronous_inputs {rst_n pm_rst_n pm_pwr_ack}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_messages \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning:*" $line]} {
    continue
  }
  if {[regexp {u_sync_\w+/first} $line] || $line in $asynchronous_inputs} {
    continue
  }
  puts "unconstrained: $line"
  incr unconstrained
}
puts "unconstrained or unclocked items: $unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained or unclocked items"
}

# Check macros against the die and each other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro outside the die: [$inst getName]"
    incr illegal
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    puts "macro not fixed: [$inst getName] ([$inst getPlacementStatus])"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "macros overlap: [[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
puts "illegal macros: $illegal of [llength $macros]"
if {$illegal > 0} {
  lappend failures "$illegal illegal macro placements"
}

# Check every supply pin for a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 20} {
        puts "supply pin not on a $type net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
puts "supply pins without a supply net: $open_supplies"
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins without a supply net"
}

# Check the rows
if {[catch {check_placement} message]} {
  puts "check_placement: $message"
  lappend failures "illegal standard-cell placement"
}

if {[llength $failures] > 0} {
  puts "placement gate FAILED: [join $failures {, }]"
  exit 1
}
puts "placement gate passed"
