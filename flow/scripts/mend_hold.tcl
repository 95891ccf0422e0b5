# Hold mending

# Mend the hold misses that repair left
# repair_timing can stop short on an endpoint that needs a long chain, such as a shift-mode path into a
# synchronizer from a flop on an earlier clock. Each endpoint still short gets delay cells in front of its pin, as
# many as its setup slack allows. The refresh script updates the parasitics between rounds, and the caller
# legalizes the cells. Each stage names its cells with its own prefix: a later stage that renamed an earlier one's
# cells to free their names stopped the incremental route in pin access (DRT-9419).
# An endpoint with little setup slack takes a smaller cell: the caller names it with its early delay at SS and FF
# and its late delay at SS.
proc mend_hold {refresh prefix {cell HB4xp67_ASAP7_75t_R} {early_ss 75.0} {early_ff 35.0} {late_ss 115.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  if {[$block findInst ${prefix}_1] ne "NULL"} {
    error "mend_hold: cells named ${prefix}_* already exist"
  }
  for {set round 0} {$round < 6} {incr round} {
    set pins [dict create]
    # An HB4xp67_R cell adds about 75 ps of early delay at SS and 35 ps at FF, and up to 115 ps of late delay at
    # SS, on the loads it sees here.
    foreach corner {SS FF} {
      set step [expr {$corner eq "SS" ? $early_ss : $early_ff}]
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set need [expr {-[get_property $path slack] / $step}]
        set name [get_full_name $pin]
        if {![dict exists $pins $name] || [lindex [dict get $pins $name] 1] < $need} {
          dict set pins $name [list $pin $need]
        }
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    set inserted 0
    dict for {name entry} $pins {
      lassign $entry pin need
      set iterm [sta::sta_to_db_pin $pin]
      set setup [get_property $pin slack_max]
      set count [expr {min(int(ceil($need)), int(floor(($setup - 50.0) / $late_ss)))}]
      if {$iterm eq "" || $iterm eq "NULL" || $count < 1} {
        puts [format "mend_hold: %s left, setup slack %.1f ps" $name $setup]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master ${prefix}_[incr added]]
        set output [odb::dbNet_create $block [$cell getName]_net]
        [$cell findITerm A] connect [$iterm getNet]
        [$cell findITerm Y] connect $output
        $iterm connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr inserted
      }
    }
    if {$inserted == 0} {
      break
    }
    eval $refresh
  }
  if {$added > 0} {
    global_connect
  }
  puts "mend_hold: $added delay cells named ${prefix}_*"
}
