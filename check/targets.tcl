# Implementation targets of one level

package require json

set check_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $check_dir]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set out_dir [expr {[info exists ::env(TARGETS_OUT)] ? $::env(TARGETS_OUT) : "$project_dir/build/check/targets"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Targets by level
set targets [dict create \
  hzm_bank {utilization 0.53 region core macro_libs {fakeram_32x46 fakeregfile_128x64}} \
  hzm_top {utilization 0.50 region "top region" macro_libs {fakeram7_64x256}}]
set utilization_tolerance 0.01
set channel_limit_um 10.0
set slvt_limit 0.35
set clock_period_ps 1000.0
set alignment_share 0.05
set tree_leaf_limit 100
set tests_offered_per_cycle 4.0

set passed {}
set failed {}
set figures [dict create]

proc judge {name ok text} {
  global passed failed
  if {$ok} {
    lappend passed $name
    puts [format "PASS  %-24s %s" $name $text]
  } else {
    lappend failed $name
    puts [format "FAIL  %-24s %s" $name $text]
  }
}

proc note {name text} {
  puts [format "      %-24s %s" $name $text]
}

proc progress {text} {
  puts "-- $text"
  flush stdout
}

# Run one group of targets, so a fault in it fails that group alone
proc section {name body} {
  if {[catch {uplevel 1 $body} message]} {
    judge $name 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  global passed failed design out_dir figures
  if {[info exists design] && [file isdirectory $out_dir]} {
    set channel [open $out_dir/$design.figures w]
    dict for {name value} $figures {
      puts $channel "$name $value"
    }
    close $channel
  }
  set level [expr {[info exists design] ? $design : "unknown level"}]
  if {[llength $failed] || ![llength $passed]} {
    puts "targets FAIL $level: [llength $passed] passed, [llength $failed] failed ([join $failed {, }])"
    exit 1
  }
  puts "targets PASS $level: [llength $passed] passed"
  exit 0
}

proc um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc um {length} {
  global dbu
  return [expr {double($length) / $dbu}]
}

# Sort an instance into macro, tap, filler or logic cell
proc kind_of {master} {
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type in {CORE_SPACER CORE_FEEDTHRU} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    return filler
  }
  return cell
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the database
if {$database eq ""} {
  judge database 0 "no database given (set ODB or pass it to targets.sh)"
  finish
}
progress "reading $database"
if {![file exists $database] || [catch {read_db $database} message]} {
  judge database 0 "$database can't be read[expr {[info exists message] ? ": $message" : ""}]"
  finish
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {![dict exists $targets $design]} {
  judge database 0 "$database holds $design, which is neither hzm_bank nor hzm_top"
  finish
}
set target [dict get $targets $design]
file mkdir $out_dir
judge database 1 "$design, [llength [$block getInsts]] instances, die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"

set banks [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hzm_bank"} continue
  list [$inst getName] $inst
}]]
set banks [lmap entry $banks {lindex $entry 1}]

# Measure utilization by region
progress "measuring utilization"
section utilization {
  set regions {}
  if {$design eq "hzm_bank"} {
    dict set regions core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  } else {
    if {[llength $banks] != 4} {
      error "found [llength $banks] hzm_bank instances instead of four"
    }
    set boxes [lmap bank $banks {$bank getBBox}]
    for {set b 1} {$b < 4} {incr b} {
      if {[[lindex $boxes $b] xMin] < [[lindex $boxes [expr {$b - 1}]] xMax]} {
        error "the banks do not run west to east in the order of their names"
      }
    }
    lassign $boxes west0 west1 east2 east3
    dict set regions "top region" [list [$west1 xMax] [$core yMin] [$east2 xMin] [$core yMax]]
    foreach bank $banks box $boxes {
      set name [$bank getName]
      dict set regions "$name north" [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
      dict set regions "$name south" [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
    }
    dict set regions "gap west" [list [$west0 xMax] [$core yMin] [$west1 xMin] [$core yMax]]
    dict set regions "gap east" [list [$east2 xMax] [$core yMin] [$east3 xMin] [$core yMax]]
  }

  # Count placed area by the region that holds each instance's center
  set used [dict map {name box} $regions {expr 0.0}]
  set outside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "hzm_bank" || [kind_of $master] eq "filler"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home ""
    dict for {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set home $name
        break
      }
    }
    if {$home eq ""} {
      set outside [expr {$outside + [um2 $master]}]
    } else {
      dict set used $home [expr {[dict get $used $home] + [um2 $master]}]
    }
  }
  set channel_area 0.0
  set channel_used 0.0
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    dict set figures "utilization_now_[string map {{ } _} $name]_pct" [format %.2f [expr {100 * [dict get $used $name] / $area}]]
    note "utilization now" [format "%s %.1f%% of %.1f um2" $name [expr {100 * [dict get $used $name] / $area}] $area]
    if {$name ni {core "top region"}} {
      set channel_area [expr {$channel_area + $area}]
      set channel_used [expr {$channel_used + [dict get $used $name]}]
    }
  }
  if {$channel_area > 0} {
    note "utilization now" [format "all channels and gaps %.1f%% of %.1f um2" [expr {100 * $channel_used / $channel_area}] $channel_area]
  }
  if {$outside > 0} {
    note "utilization now" [format "%.1f um2 of cells lie outside every region" $outside]
  }

  # Compare the floorplan's starting area with the target
  # The start is the synthesized netlist in the floorplan database, with flops at the size of their scan twins.
  set start_path [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "[file dirname $database]/2_1_floorplan.odb"}]
  set region_name [dict get $target region]
  lassign [dict get $regions $region_name] x0 y0 x1 y1
  set region_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  set start_db [odb::dbDatabase_create]
  if {![file exists $start_path] || [catch {odb::read_db $start_db $start_path} message]} {
    judge utilization_start 0 "the floorplan database $start_path can't be read"
  } else {
    set start_area 0.0
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq "hzm_bank" || [kind_of $master] in {tap filler}} {
        continue
      }
      set twin [$start_db findMaster [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]]
      set start_area [expr {$start_area + [um2 [expr {$twin ne "NULL" ? $twin : $master}]]}]
    }
    set start [expr {$start_area / $region_area}]
    set wanted [dict get $target utilization]
    dict set figures utilization_start_pct [format %.2f [expr {100 * $start}]]
    judge utilization_start [expr {abs($start - $wanted) <= $utilization_tolerance}] \
      [format "%.1f%% of the %s (%.1f of %.1f um2) at the floorplan, target %.0f%% within %.0f point" \
        [expr {100 * $start}] $region_name $start_area $region_area [expr {100 * $wanted}] [expr {100 * $utilization_tolerance}]]
  }
}

# Measure channel widths
# A channel runs from a bank's edge to the die edge, the empty row at the die edge included.
progress "measuring channels"
section channels {
  if {$design eq "hzm_bank"} {
    note channels "none at this level"
  } else {
    set widths {}
    foreach bank $banks {
      set box [$bank getBBox]
      dict set widths "[$bank getName] north" [list [um [expr {[$die yMax] - [$box yMax]}]] [um [expr {[$core yMax] - [$box yMax]}]]]
      dict set widths "[$bank getName] south" [list [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$box yMin] - [$core yMin]}]]]
    }
    foreach {west east} {0 1 2 3} side {west east} {
      set gap [um [expr {[[[lindex $banks $east] getBBox] xMin] - [[[lindex $banks $west] getBBox] xMax]}]]
      dict set widths "gap $side" [list $gap $gap]
    }
    set widest 0.0
    set over {}
    dict for {name pair} $widths {
      lassign $pair width rows
      note "channel width" [format "%s %.2f um (%.2f um of rows)" $name $width $rows]
      set widest [expr {max($widest, $width)}]
      if {$width > $channel_limit_um + 0.0005} {
        lappend over [format "%s %.2f um" $name $width]
      }
    }
    dict set figures channel_width_max_um [format %.3f $widest]
    judge channel_width [expr {[llength $over] == 0}] \
      [format "widest %.2f um, limit %.1f um, %d over%s" $widest $channel_limit_um [llength $over] \
        [expr {[llength $over] ? " ([join [lrange $over 0 3] {, }])" : ""}]]
  }
}

# Count the SLVT share
progress "counting threshold flavors"
section slvt_share {
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[kind_of $master] ne "cell"} {
      continue
    }
    incr cells
    switch -glob [$master getName] {
      *_75t_SL {dict incr counts SLVT}
      *_75t_L {dict incr counts LVT}
      *_75t_R {dict incr counts RVT}
      default {dict incr counts other}
    }
  }
  if {$cells == 0} {
    error "the database holds no logic cells"
  }
  set share [expr {double([dict get $counts SLVT]) / $cells}]
  dict set figures slvt_share_pct [format %.2f [expr {100 * $share}]]
  judge slvt_share [expr {$share <= $slvt_limit && [dict get $counts other] == 0}] \
    [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d, unknown %d), limit %.0f%%" [expr {100 * $share}] $cells \
      [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [dict get $counts other] [expr {100 * $slvt_limit}]]
}

# Read the power intent against the database
# OpenROAD's reader takes a subset of UPF and checks no names, so every command is checked here against the
# database, and the commands that OpenROAD knows are also passed to it.
namespace eval intent {
  variable block
  variable domains {}
  variable ports {}
  variable nets {}
  variable port_states {}
  variable psts {}
  variable strategies {}
  variable interface_cells {}
  variable problems {}
  variable by_openroad {}
  variable here_only {}

  proc problem {text} {
    variable problems
    lappend problems $text
  }

  proc options {command words keys flags {repeated {}}} {
    set found {}
    set positional {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word in $flags} {
        dict set found $word 1
      } elseif {$word in $keys} {
        if {$i + 1 >= [llength $words]} {
          error "$command: $word needs a value"
        }
        incr i
        if {$word in $repeated} {
          dict lappend found $word [lindex $words $i]
        } else {
          dict set found $word [lindex $words $i]
        }
      } elseif {[string match -* $word]} {
        error "$command: unknown option $word"
      } else {
        lappend positional $word
      }
    }
    return [list $found $positional]
  }

  proc counted {command where} {
    variable by_openroad
    variable here_only
    if {$where eq "openroad"} {
      dict incr by_openroad $command
    } else {
      dict incr here_only $command
    }
  }

  # Pass a command to OpenROAD's own reader
  proc forward {command args} {
    if {[catch {::$command {*}$args} message]} {
      problem "OpenROAD refused $command $args: $message"
    }
    counted $command openroad
  }

  proc supply_net {name} {
    variable block
    set net [$block findNet $name]
    return [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  }

  proc upf_version {version} {
    if {$version ni {2.0 2.1 3.0 3.1}} {
      problem "upf_version $version is not one of 2.0 to 3.1"
    }
    counted upf_version here
  }

  proc create_power_domain {args} {
    variable block
    variable domains
    lassign [options create_power_domain $args {-elements} {}] found positional
    set name [lindex $positional 0]
    set elements [expr {[dict exists $found -elements] ? [dict get $found -elements] : {}}]
    foreach element $elements {
      if {$element ne "." && [$block findInst $element] eq "NULL"} {
        problem "domain $name names $element, which is no instance of [$block getName]"
      }
    }
    dict set domains $name [dict create elements $elements power "" ground ""]
    forward create_power_domain $name -elements $elements
  }

  proc create_supply_port {name args} {
    variable ports
    options create_supply_port $args {-direction -domain} {}
    if {![supply_net $name]} {
      problem "supply port $name has no supply net of its name in the database"
    }
    lappend ports $name
    counted create_supply_port here
  }

  proc create_supply_net {name args} {
    variable nets
    options create_supply_net $args {-domain} {-reuse}
    if {![supply_net $name]} {
      problem "supply net $name is no supply net of the database"
    }
    lappend nets $name
    counted create_supply_net here
  }

  proc connect_supply_net {name args} {
    variable block
    variable nets
    variable ports
    lassign [options connect_supply_net $args {-ports} {}] found positional
    if {$name ni $nets} {
      problem "connect_supply_net names $name before create_supply_net"
    }
    foreach port [dict get $found -ports] {
      if {[regexp {^(.+)/([^/]+)$} $port -> instance pin]} {
        set inst [$block findInst $instance]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL"} {
          problem "connect_supply_net $name names $port, which is no pin of the database"
        } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
          set actual [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
          problem "$port is on $actual in the database, not on $name"
        }
      } elseif {$port ni $ports} {
        problem "connect_supply_net $name names $port, which is no supply port"
      } elseif {$port ne $name} {
        problem "supply port $port is joined to $name, a net of another name"
      }
    }
    counted connect_supply_net here
  }

  proc set_domain_supply_net {name args} {
    variable domains
    variable nets
    lassign [options set_domain_supply_net $args {-primary_power_net -primary_ground_net} {}] found positional
    if {![dict exists $domains $name]} {
      problem "set_domain_supply_net names $name, which is no domain"
      return
    }
    foreach key {-primary_power_net -primary_ground_net} field {power ground} {
      if {![dict exists $found $key] || [dict get $found $key] ni $nets} {
        problem "domain $name has no declared $field net"
        continue
      }
      dict set domains $name $field [dict get $found $key]
    }
    counted set_domain_supply_net here
  }

  proc add_port_state {name args} {
    variable ports
    variable port_states
    lassign [options add_port_state $args {-state} {} {-state}] found positional
    if {$name ni $ports} {
      problem "add_port_state names $name, which is no supply port"
    }
    foreach state [dict get $found -state] {
      set values [lrange $state 1 end]
      if {[llength $state] < 2 || !($values eq "off" || [llength $values] in {1 3} && [::tcl::mathop::& {*}[lmap value $values {string is double -strict $value}]])} {
        problem "port state {$state} of $name is neither a voltage, three voltages nor off"
      }
      dict lappend port_states $name [lindex $state 0]
    }
    counted add_port_state here
  }

  proc create_pst {name args} {
    variable psts
    variable ports
    variable nets
    lassign [options create_pst $args {-supplies} {}] found positional
    foreach supply [dict get $found -supplies] {
      if {$supply ni $ports && $supply ni $nets} {
        problem "power-state table $name names $supply, which is no supply port or net"
      }
    }
    dict set psts $name [dict get $found -supplies]
    counted create_pst here
  }

  proc add_pst_state {name args} {
    variable psts
    variable port_states
    lassign [options add_pst_state $args {-pst -state} {}] found positional
    set table [dict get $found -pst]
    if {![dict exists $psts $table]} {
      problem "add_pst_state $name names $table, which is no power-state table"
      return
    }
    set supplies [dict get $psts $table]
    set states [dict get $found -state]
    if {[llength $states] != [llength $supplies]} {
      problem "state $name gives [llength $states] supply states for [llength $supplies] supplies"
      return
    }
    foreach supply $supplies state $states {
      if {![dict exists $port_states $supply] || $state ni [dict get $port_states $supply]} {
        problem "state $name puts $supply in $state, which add_port_state does not define"
      }
    }
    counted add_pst_state here
  }

  proc set_isolation {name args} {
    variable block
    variable domains
    variable nets
    variable strategies
    set keys {-domain -elements -isolation_power_net -isolation_ground_net -applies_to -clamp_value -isolation_signal
      -isolation_sense -location}
    lassign [options set_isolation $args $keys {-no_isolation}] found positional
    set domain [expr {[dict exists $found -domain] ? [dict get $found -domain] : ""}]
    if {![dict exists $domains $domain]} {
      problem "isolation $name names domain '$domain', which does not exist"
    } elseif {[dict exists $found -elements]} {
      foreach element [dict get $found -elements] {
        if {$element ni [dict get $domains $domain elements]} {
          problem "isolation $name names $element, which is no element of $domain"
        }
      }
    }
    foreach key {-isolation_power_net -isolation_ground_net} {
      if {[dict exists $found $key] && [dict get $found $key] ni $nets} {
        problem "isolation $name is supplied by [dict get $found $key], which is no declared supply net"
      }
    }
    set allowed {-applies_to {inputs outputs both} -clamp_value {0 1 latch any Z} -isolation_sense {high low}
      -location {self parent fanout other}}
    dict for {key values} $allowed {
      if {[dict exists $found $key] && [dict get $found $key] ni $values} {
        problem "isolation $name has $key [dict get $found $key]"
      }
    }
    if {[dict exists $found -isolation_signal]} {
      set net [$block findNet [dict get $found -isolation_signal]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        problem "isolation $name is controlled by [dict get $found -isolation_signal], which is no signal net of the database"
      }
    } elseif {![dict exists $found -no_isolation]} {
      problem "isolation $name has no isolation signal"
    }
    dict set strategies $name $found
    if {[dict exists $found -no_isolation]} {
      counted set_isolation here
      return
    }
    set passed_on {}
    foreach key {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location} {
      if {[dict exists $found $key]} {
        lappend passed_on $key [dict get $found $key]
      }
    }
    forward set_isolation $name {*}$passed_on
  }

  proc use_interface_cell {name args} {
    variable strategies
    variable interface_cells
    lassign [options use_interface_cell $args {-strategy -domain -lib_cells} {}] found positional
    foreach strategy [dict get $found -strategy] {
      if {![dict exists $strategies $strategy]} {
        problem "use_interface_cell $name names $strategy, which is no isolation strategy"
        continue
      }
      foreach cell [dict get $found -lib_cells] {
        if {[[ord::get_db] findMaster $cell] eq "NULL"} {
          problem "use_interface_cell $name names $cell, which is no cell of the database"
        }
        dict lappend interface_cells $strategy $cell
      }
    }
    forward use_interface_cell $name -strategy [dict get $found -strategy] -domain [dict get $found -domain] \
      -lib_cells [dict get $found -lib_cells]
  }

  proc domain_of {inst} {
    variable domains
    set scope ""
    dict for {name domain} $domains {
      if {[$inst getName] in [dict get $domain elements]} {
        return $name
      }
      if {"." in [dict get $domain elements]} {
        set scope $name
      }
    }
    return $scope
  }

  # Check every instance's supply pins against its domain's nets
  proc check_supplies {} {
    variable block
    variable domains
    set wrong {}
    set checked 0
    foreach inst [$block getInsts] {
      set domain [domain_of $inst]
      if {$domain eq ""} {
        lappend wrong "[$inst getName] in no domain"
        continue
      }
      foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        incr checked
        set wanted [dict get $domains $domain [expr {$type eq "POWER" ? "power" : "ground"}]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
          lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $wanted"
        }
      }
    }
    return [list $checked $wrong]
  }

  # Collect the nets that carry a signal through buffers and an even number of inverters
  proc upright_nets {net} {
    set seen [dict create [list [$net getName] 0] 1]
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net inverted
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> stem]} {
          continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set next [expr {$stem in {INV CKINV} ? !$inverted : $inverted}]
        set key [list [[$output getNet] getName] $next]
        if {![dict exists $seen $key]} {
          dict set seen $key 1
          lappend pending [list [$output getNet] $next]
        }
      }
    }
    set upright {}
    foreach key [dict keys $seen] {
      if {[lindex $key 1] == 0} {
        lappend upright [lindex $key 0]
      }
    }
    return $upright
  }

  # Check that each clamped output feeds only clamp cells that the control net opens
  proc check_clamps {name strategy} {
    variable block
    variable domains
    variable interface_cells
    set cells [expr {[dict exists $interface_cells $name] ? [dict get $interface_cells $name] : {}}]
    if {![llength $cells]} {
      problem "isolation $name has no use_interface_cell naming its clamp cells"
      return {0 0}
    }
    set clamp [dict get $strategy -clamp_value]
    set sense [dict get $strategy -isolation_sense]
    foreach cell $cells {
      if {!($clamp eq "0" && $sense eq "low" && [string match AND* $cell]) &&
          !($clamp eq "1" && $sense eq "high" && [string match OR* $cell])} {
        problem "isolation $name clamps to $clamp with a $sense control through $cell, which can't give that value"
      }
    }
    set control [$block findNet [dict get $strategy -isolation_signal]]
    if {$control eq "NULL"} {
      return {0 0}
    }
    set opened [upright_nets $control]
    set outputs 0
    set clamped 0
    set stray {}
    set elements [dict get $domains [dict get $strategy -domain] elements]
    if {[dict exists $strategy -elements]} {
      set elements [dict get $strategy -elements]
    }
    foreach element $elements {
      set inst [$block findInst $element]
      if {$element eq "." || $inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        set good [expr {[llength [$net getBTerms]] == 0}]
        set loads 0
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          set gate [$load getInst]
          set others [lmap pin [$gate getITerms] {
            if {$pin eq $load || [$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL"} continue
            expr {[$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}
          }]
          if {[[$gate getMaster] getName] ni $cells || [llength $others] != 1 || [lindex $others 0] ni $opened} {
            set good 0
          }
        }
        if {$good && $loads > 0} {
          incr clamped
        } else {
          lappend stray "$element/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {[llength $stray]} {
      problem "[llength $stray] of $outputs outputs of [dict get $strategy -domain] reach more than their clamp: [join [lrange $stray 0 3] {, }]"
    }
    return [list $outputs $clamped]
  }
}

progress "reading the power intent"
section upf {
  set upf_path [expr {[info exists ::env(UPF)] ? $::env(UPF) : "$project_dir/upf/$design.upf"}]
  if {![file exists $upf_path]} {
    error "$upf_path does not exist"
  }
  set intent::block $block
  set reader [interp create]
  foreach command {upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
      set_domain_supply_net add_port_state create_pst add_pst_state set_isolation use_interface_cell} {
    interp alias $reader $command {} intent::$command
  }
  if {[catch {$reader eval [read_text $upf_path]} message]} {
    intent::problem "reading stopped: [lindex [split $message \n] 0]"
  }
  interp delete $reader

  lassign [intent::check_supplies] pins wrong
  if {[llength $wrong]} {
    intent::problem "[llength $wrong] of $pins supply pins are off their domain's nets: [join [lrange $wrong 0 2] {, }]"
  }
  note "power intent" "domains [join [dict keys $intent::domains] {, }], $pins supply pins checked against their domains' nets"
  set all_clamped 0
  set covered {}
  dict for {name strategy} $intent::strategies {
    if {[dict exists $strategy -no_isolation] || [dict get $strategy -applies_to] ne "outputs"} {
      note "power intent" "$name leaves [dict get $strategy -domain] [dict get $strategy -applies_to] unclamped"
      continue
    }
    lassign [intent::check_clamps $name $strategy] outputs clamped
    incr all_clamped $clamped
    set domain [dict get $strategy -domain]
    set elements [expr {[dict exists $strategy -elements] ? [dict get $strategy -elements] :
      [dict get $intent::domains $domain elements]}]
    foreach element $elements {
      if {[dict exists $covered $domain $element]} {
        intent::problem "$element of $domain has its outputs in two isolation strategies"
      }
      dict set covered $domain $element $name
    }
    note "power intent" "$name: $clamped of $outputs outputs of [join $elements {, }] feed only\
 [join [dict get $intent::interface_cells $name] /] clamps opened by [dict get $strategy -isolation_signal]"
  }
  dict set figures clamped_outputs $all_clamped

  # Check that a clamped domain has every element's outputs in a strategy
  dict for {domain elements} $covered {
    foreach element [dict get $intent::domains $domain elements] {
      if {$element ne "." && ![dict exists $elements $element]} {
        intent::problem "$element of $domain has no isolation strategy for its outputs"
      }
    }
  }
  set openroad [join [lmap {command count} $intent::by_openroad {string cat "$command ($count)"}] {, }]
  set here [join [lmap {command count} $intent::here_only {string cat "$command ($count)"}] {, }]
  write_upf $out_dir/$design.openroad.upf
  note "power intent" "passed to OpenROAD's reader: $openroad, written back to $out_dir/$design.openroad.upf"
  note "power intent" "checked here only, unknown to OpenROAD: $here"
  set problems $intent::problems
  judge upf [expr {[llength $problems] == 0}] \
    "[file tail $upf_path]: [llength $problems] problems[expr {[llength $problems] ? ": [join [lrange $problems 0 2] {; }]" : ""}]"
}

# Load the timing corner
progress "loading the $corner corner"
set clocks_ready 0
set routed 0
section clock_setup {
  set ::env(LIB_CORNER) $corner
  set macro_libs [lmap name [dict get $target macro_libs] {file join $platform_dir lib/NLDM $name.lib}]
  if {$design eq "hzm_top"} {
    set bank_lib [expr {[info exists ::env(BANK_LIB)] ? $::env(BANK_LIB) : "$project_dir/build/hzm_bank/hzm_bank_${corner}.lib"}]
    if {![file exists $bank_lib]} {
      error "the partition's timing view $bank_lib does not exist"
    }
    lappend macro_libs $bank_lib
  }
  set ::env(MACRO_LIBS) $macro_libs
  set ::env(FLOW_DIR) $project_dir/flow
  source $project_dir/flow/scripts/common.tcl
  read_timing_views
  set_cmd_units -time ps

  # Read the extracted parasitics, or estimate them on a database that has none
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
  if {[file exists $spef]} {
    read_spef $spef
    set routed 1
    note parasitics "read from $spef"
  } else {
    set_parasitics_model
    estimate_parasitics -placement
    note parasitics "estimated from placement, since $spef does not exist"
  }

  # Time the functional mode with every clock propagated
  set ::clock_tree_built 1
  read_sdc $project_dir/flow/sdc/${design}_func.sdc
  set clocks_ready 1
}

# Measure clock insertion and skew
# Each pin's latency is the midpoint of its early and late arrival, so the derates do not count as skew.
proc latency_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

progress "measuring clock insertion and skew"
section clock_tree {
  if {!$clocks_ready} {
    error "no timing corner is loaded"
  }
  set clock [get_clocks clk]
  if {![get_property $clock is_propagated]} {
    error "clk is not propagated"
  }
  # Leave macros out, which the timer counts among the registers when their views have sequential cells
  set macro_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
  }
  set register_pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {![dict exists $macro_names [get_full_name [$pin instance]]]} {
      lappend register_pins $pin
    }
  }

  set latencies {}
  set ideal 0
  foreach pin $register_pins {
    set value [latency_ps $pin]
    if {$value eq "" || $value <= 0.0} {
      incr ideal
      continue
    }
    lappend latencies $value
  }

  # Find the clock net with the most sinks
  # An unbuffered clock net drives thousands of registers, and the tree builder's leaf clusters hold a few tens.
  set widest_net ""
  set widest_sinks 0
  foreach net [get_nets -of_objects $register_pins] {
    set sinks [expr {[llength [[sta::sta_to_db_net $net] getITerms]] - 1}]
    if {$sinks > $widest_sinks} {
      set widest_sinks $sinks
      set widest_net [get_full_name $net]
    }
  }
  set tree_built [expr {$widest_sinks <= $tree_leaf_limit}]
  note "clock tree" "the widest clock net at the registers, $widest_net, has $widest_sinks sinks"

  if {![llength $latencies]} {
    judge clock_tree 0 "no register on clk has a clock latency above zero ($ideal registers)"
  } else {
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set figures insertion_mean_ps [format %.1f $mean]
    dict set figures skew_ps [format %.1f [expr {$high - $low}]]
    note "clock insertion" [format "clk at %d registers, %s corner: min %.1f ps, mean %.1f ps, max %.1f ps" \
      [llength $latencies] $corner $low $mean $high]
    set faults {}
    if {!$tree_built} {
      lappend faults "no tree is built ($widest_sinks sinks on one net, at most $tree_leaf_limit in a tree)"
    }
    if {!$routed} {
      lappend faults "the parasitics are a placement estimate"
    }
    if {$ideal} {
      lappend faults "$ideal registers have no latency"
    }
    dict set figures clock_tree_pass [expr {[llength $faults] == 0}]
    judge clock_tree [expr {[llength $faults] == 0}] \
      [format "skew %.1f ps over %d registers%s" [expr {$high - $low}] [llength $latencies] \
        [expr {[llength $faults] ? ", but [join $faults {, }]" : ""}]]
  }

  # Report macro clock pins apart from registers
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || ![get_property $pin is_clock]} {
        continue
      }
      set value [latency_ps $pin]
      dict set macro_latency([$master getName]) [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] $value
    }
  }
  foreach master [lsort [array names macro_latency]] {
    set values [lmap {name value} $macro_latency($master) {expr {$value eq "" ? 0.0 : $value}}]
    note "clock insertion" [format "%s clock pins (%d): min %.1f ps, max %.1f ps" $master [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # Align the partitions' registers with the top's
  # A bank register is clocked at the top's latency to the bank's clock pin plus the bank's own insertion, and must
  # lie within 5% of the period of the top's mean, the bar that sign-off sets for port registers at each level.
  if {$design eq "hzm_top"} {
    set bank_figures [expr {[info exists ::env(BANK_FIGURES)] ? $::env(BANK_FIGURES) : "$out_dir/hzm_bank.figures"}]
    set bank_insertion ""
    set bank_tree 0
    if {[file exists $bank_figures]} {
      regexp -line {^insertion_mean_ps (\S+)$} [read_text $bank_figures] -> bank_insertion
      regexp -line {^clock_tree_pass (\S+)$} [read_text $bank_figures] -> bank_tree
    }
    if {![string is double -strict $bank_insertion]} {
      judge clock_alignment 0 "no partition insertion in $bank_figures (run the partition's targets first)"
    } elseif {![info exists mean] || ![info exists macro_latency(hzm_bank)]} {
      judge clock_alignment 0 "the top's registers or the partition clock pins have no latency"
    } else {
      set bar [expr {$alignment_share * $clock_period_ps}]
      set worst 0.0
      set lines {}
      dict for {name value} $macro_latency(hzm_bank) {
        set offset [expr {$value + $bank_insertion - $mean}]
        lappend lines [format "%s %+.1f" $name $offset]
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
      dict set figures bank_alignment_ps [format %.1f $worst]
      judge clock_alignment [expr {abs($worst) <= $bar && $bank_tree && [dict get $figures clock_tree_pass]}] \
        [format "bank registers against the top's mean (ps): %s, with %.1f ps inside the partition, limit %.0f ps%s" \
          [join $lines {, }] $bank_insertion $bar \
          [expr {$bank_tree && [dict get $figures clock_tree_pass] ? "" : ", but a level's clock_tree failed"}]]
    }
  }
}

# Scale the signed-off drop to the named workload
# The peak run accepts fewer than four tests a cycle, so the non-macro power, which follows the rate, is scaled by
# four over the accepted rate. Macro power is fixed by the sign-off configuration and is not scaled.
proc signoff_run {folder} {
  set path $folder/report.json
  if {![file exists $path]} {
    error "$path does not exist"
  }
  return [json::json2dict [read_text $path]]
}

proc figure_of {run name} {
  if {![dict exists $run figures $name]} {
    error "the run has no figure $name"
  }
  return [dict get $run figures $name]
}

# Read the accepted rate and the window from the workload run that gave the power
proc workload_of {folder run} {
  set log $folder/activity/run.log
  if {![file exists $log]} {
    error "$log does not exist"
  }
  set text [read_text $log]
  foreach name {accepted_tests_per_cycle workload_start_ns workload_end_ns} {
    if {![regexp -line "^FIGURE $name (\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
      error "$log prints no FIGURE $name"
    }
    dict set found $name $value
  }
  if {[dict get $found accepted_tests_per_cycle] <= 0} {
    error "the accepted rate in $log is not positive"
  }
  set window ""
  if {[dict exists $run checks power notes]} {
    foreach line [dict get $run checks power notes] {
      regexp {activity is counted from (\S+) to (\S+) ns} $line -> from to
    }
  }
  if {![info exists from]} {
    error "the power of $folder is averaged over the whole workload run, not over the window of its accepted rate\
 ([dict get $found workload_start_ns] to [dict get $found workload_end_ns] ns)"
  }
  if {$from < [dict get $found workload_start_ns] - 1 || $to > [dict get $found workload_end_ns] + 1} {
    error "the power of $folder is counted from $from to $to ns, outside the accepted rate's window\
 [dict get $found workload_start_ns] to [dict get $found workload_end_ns] ns"
  }
  return $found
}

# Read each supply net's drop from the ir check's items
proc drops_of {run} {
  if {![dict exists $run checks ir items]} {
    error "the run has no ir check"
  }
  set drops {}
  foreach item [dict get $run checks ir items] {
    set name [dict get $item name]
    if {![string match drop/* $name]} {
      continue
    }
    if {[dict get $item status] eq "error" || ![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> value]} {
      error "$name could not be read: [dict get $item text]"
    }
    dict set drops [string range $name 5 end] $value
  }
  if {![dict size $drops]} {
    error "the ir check reports no drop"
  }
  return $drops
}

proc limit_of {design} {
  global project_dir
  set text [read_text $project_dir/signoff/$design.limits.toml]
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> value]} {
    error "signoff/$design.limits.toml sets no ir_drop_pct"
  }
  return $value
}

progress "scaling the IR figure"
section ir_scaled {
  set folder [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "$project_dir/build/signoff/$design"}]
  set run [signoff_run $folder]
  set workload [workload_of $folder $run]
  set rate [dict get $workload accepted_tests_per_cycle]
  set scale [expr {$tests_offered_per_cycle / $rate}]
  set power [figure_of $run power_mw]
  set macro [figure_of $run macro_power_mw]
  set limit [limit_of $design]
  note "IR scaling" [format "accepted %.4f tests a cycle, non-macro power scaled by %.4f, %.3f mW with %.3f mW in macros" \
    $rate $scale $power $macro]

  # Share the power out by supply net
  if {$design eq "hzm_bank"} {
    set factor [expr {($macro + $scale * ($power - $macro)) / $power}]
    set factors [dict create VDD $factor VSS $factor]
  } else {
    set bank_folder [expr {[info exists ::env(BANK_SIGNOFF_OUT)] ? $::env(BANK_SIGNOFF_OUT) : "$project_dir/build/signoff/hzm_bank"}]
    set bank_run [signoff_run $bank_folder]
    set bank_power [figure_of $bank_run power_mw]
    set bank_macro [figure_of $bank_run macro_power_mw]

    # Staging SRAMs draw their Liberty power and the configured figure
    set stage_mw 0.0
    set stage_count 0
    regexp -line {^macro_mw\.fakeram7_64x256\s*=\s*([0-9.]+)} [read_text $project_dir/signoff/hzm_top.limits.toml] -> stage_mw
    set table $folder/power/instances.tsv
    if {![file exists $table]} {
      error "$table does not exist"
    }
    set stage_liberty 0.0
    foreach line [lrange [split [read_text $table] \n] 1 end] {
      set fields [split $line \t]
      if {[lindex $fields 1] eq "fakeram7_64x256"} {
        incr stage_count
        set stage_liberty [expr {$stage_liberty + 1e3 * [lindex $fields 5]}]
      }
    }
    set stage [expr {$stage_liberty + $stage_count * $stage_mw}]
    set banks_at_top [expr {$macro - $stage}]
    if {$stage_count != 2 || abs($banks_at_top - 4 * $bank_power) > 0.01 * 4 * $bank_power} {
      error [format "the top's macro power (%.3f mW) is not its %d staging SRAMs (%.3f mW) and four partitions at\
 their own run's %.3f mW" $macro $stage_count $stage $bank_power]
    }
    set own [expr {$power - $macro}]
    set bank_logic [expr {$bank_power - $bank_macro}]
    set factors [dict create \
      VDD [expr {($stage + $scale * $own) / ($stage + $own)}] \
      VDD_HZ [expr {($bank_macro + $scale * $bank_logic) / $bank_power}] \
      VSS [expr {($stage + 4 * $bank_macro + $scale * ($own + 4 * $bank_logic)) / $power}]]
    set bank_workload [workload_of $bank_folder $bank_run]
    if {abs([dict get $bank_workload accepted_tests_per_cycle] - $rate) > 1e-3} {
      error "the partition's power run accepted [dict get $bank_workload accepted_tests_per_cycle] tests a cycle and the top's $rate"
    }
    set bank_drops [drops_of $bank_run]
    set bank_limit [limit_of hzm_bank]
  }

  set worst 0.0
  set over {}
  dict for {net drop} [drops_of $run] {
    if {![dict exists $factors $net]} {
      error "the run reports a drop on $net, which this level has no power share for"
    }
    set scaled [expr {$drop * [dict get $factors $net]}]
    set worst [expr {max($worst, $scaled)}]
    dict set figures ir_factor_$net [format %.4f [dict get $factors $net]]
    note "IR scaling" [format "%s %.3f%% signed off, x %.4f, %.3f%% at the named workload" $net $drop [dict get $factors $net] $scaled]
    if {$scaled > $limit} {
      lappend over $net
    }
    if {$design eq "hzm_top" && $net in {VDD_HZ VSS}} {
      set inner [expr {$net eq "VDD_HZ" ? "VDD" : "VSS"}]
      if {![dict exists $bank_drops $inner]} {
        error "the partition's run reports no drop on $inner"
      }
      set stacked [expr {$scaled + [dict get $bank_drops $inner] * [dict get $factors VDD_HZ]}]
      note "IR scaling" [format "%s at the partition's cells, both levels %.3f%%, limit %.1f%%" $net $stacked [expr {$limit + $bank_limit}]]
      if {$stacked > $limit + $bank_limit} {
        lappend over "$net with the partition"
      }
    }
  }
  dict set figures ir_drop_scaled_pct [format %.4f $worst]
  judge ir_scaled [expr {[llength $over] == 0}] \
    [format "worst %.3f%% at the named workload, limit %.1f%%%s" $worst $limit \
      [expr {[llength $over] ? ", over on [join $over {, }]" : ""}]]
}

finish
