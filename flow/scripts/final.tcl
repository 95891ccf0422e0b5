# Fill and final views

source $::env(FLOW_DIR)/scripts/routed.tcl
load_routed_stage $::env(FINAL_SOURCE)

# Fill the empty sites
# Decaps go first, so that the gaps left after them take the plain fillers. Each threshold flavor has its own
# implant layer, so a gap beside a cell of that flavor needs a filler of it.
set fill_masters {}
foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavor {R L SL} {
    lappend fill_masters ${pattern}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Give the isolation controls back their names
# The power intent names each partition's clamp control net, g_bank[N].u_port/clamp_pass. Timing-driven global
# placement buffered that net and dropped its name, so the targets check found no such net in the final database.
# The net that the control's driver drives gets the name back. The driver is found from the enable buffers that the
# grid stage puts beside each partition's clamps, up through any buffers that repair put ahead of them.
proc name_isolation_controls {} {
  set block [ord::get_db_block]
  set named 0
  foreach inst [$block getInsts] {
    if {![regexp {^clamp_enable_(\d+)_(north|south)$} [$inst getName] -> bank]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "final: the clamp enable net [$net getName] has no driver"
      }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set name [format {g_bank\[%d\].u_port/clamp_pass} $bank]
    set found [$block findNet $name]
    if {$found eq "NULL"} {
      $net rename $name
      puts "named the output of [$driver getName] $name"
    } elseif {$found ne $net} {
      error "final: $name names [$found getName], not the net that [$driver getName] drives"
    }
    incr named
  }
  if {$named != 8} {
    error "final: found $named of the 8 clamp enable trunks"
  }
}
if {$::env(DESIGN_NAME) eq "hzm_top"} {
  name_isolation_controls
}

# Write the database, layout and netlist
save_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/6_final.v

# Extract the wires and time both corners on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef
report_corner_slack 6_final
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
