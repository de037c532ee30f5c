source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(POWER_RECOVERY_START)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/eco/timing.tcl

# The stage runs once a corner, as sign-off times them: at the slow corner cells are sized down and
# rerouted, at the fast one hold is mended and the rows are filled
set corner $::env(CORNERS)
set block [ord::get_db_block]
set setup_margin $::env(POWER_RECOVERY_SETUP_MARGIN)
set hold_margin $::env(POWER_RECOVERY_HOLD_MARGIN)

# TIMING ON SIGN-OFF'S EXTRACTION
# Setup is read in the functional mode, as the timing ECO reads it. Hold is read with scan_en free, so
# that functional and shift paths are timed together.
proc recover_timing {name} {
  set spef $::env(RESULTS_DIR)/5_4_recover_$name.spef
  eco_extract $spef
  if {$::env(CORNERS) eq "slow"} {
    eco_constraints $spef
  } else {
    set ::clock_tree_built 1
    source $::env(LAYOUT_TIMING)
    read_sdc $::env(PROJECT_SDC)
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $spef
  }
  eco_report $::env(REPORTS_DIR)/recover_${name}_$::env(CORNERS).tsv
  utl::info FLW 968 "Power recovery, $name: [sta::max_slew_violation_count] slew,\
    [sta::max_capacitance_violation_count] load and [sta::max_fanout_violation_count] fanout violations"
}

proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $masters
}

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}

# Worst setup slack of the paths through a cell
proc through_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A smaller cell's slower edge also slows its loads' other paths
proc load_slack {inst} {
  set worst 1e30
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] {
    foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]] {
      set worst [expr {min($worst, [through_slack $load])}]
    }
  }
  return $worst
}

# Worst slew on the nets that a cell drives
proc driven_slew {inst} {
  set worst 0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Worst slew on every net that a cell touches
proc touched_slew {inst} {
  set worst 0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Changed cells on paths under the margin are sped up again, lowest slack first: by LVT at their new size,
# which keeps wires as they are, or else by their first masters
proc revert_below {start margin how} {
  set reverted 0
  for {set pass 0} {$pass < 3 && [worst_slack -max] < $margin} {incr pass} {
    set below {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        set slack [through_slack [get_cells $name]]
        if {$slack < $margin} {
          lappend below [list $name $slack]
        }
      }
    }
    foreach entry [lsort -real -index 1 $below] {
      set name [lindex $entry 0]
      set first [lindex [dict get $start $name] 0]
      set master [get_property [get_cells $name] ref_name]
      if {[through_slack [get_cells $name]] >= $margin} {
        continue
      }
      if {$how eq "threshold"} {
        if {[string match *_R $master] && ![get_property [lindex [get_lib_cells [string replace $master end end L]] 0] dont_use]} {
          replace_cell $name [string replace $master end end L]
          incr reverted
        }
      } else {
        replace_cell $name $first
        incr reverted
      }
    }
  }
  utl::info FLW 967 [format "Power recovery: %d cells sped up (%s), worst setup %.1f ps" $reverted $how \
    [worst_slack -max]]
}

# LEGALIZATION AND ROUTING OF WHAT CHANGED
# Only new and resized cells may move, and only nets on a cell that is new, moved or of another footprint
# lose their wires. A threshold swap keeps the footprint and pins, so its wires stay.
proc reroute_changes {start} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start $name]} {
      set before [dict get $start $name]
      if {[footprint [lindex $before 0]] eq [footprint $master]
          && [lrange $before 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 961 "Power recovery: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/recover_route_drc_$::env(CORNERS).rpt -droute_end_iter 64 \
    -or_seed 1 -verbose 1
}

# CHANGES BY KIND
# Each changed cell is counted once, by its function and by whether it took a smaller size, another
# threshold or both
proc report_changes {start file} {
  set out [open $file w]
  puts $out "instance\tbefore\tafter\tkind\tchange"
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      continue
    }
    set kind [expr {[regexp {^(BUF|INV|HB)} $master] ? "buffer" : "logic"}]
    if {![dict exists $start $name]} {
      set change added
      set before -
    } else {
      set before [lindex [dict get $start $name] 0]
      if {$before eq $master} {
        continue
      }
      set change size
      if {[footprint $before] eq [footprint $master]} {
        set change threshold
      } elseif {[string index $before end] ne [string index $master end]} {
        set change size_threshold
      }
    }
    puts $out [join [list $name $before $master $kind $change] \t]
    dict incr counts "$kind $change"
  }
  close $out
  dict for {key count} $counts {
    utl::info FLW 962 "Power recovery: $count $key"
  }
}

# KEPT CELLS
# The clock tree, the registers, fixed cells (spares, taps, SRAMs) and the cells on the ports stay as
# built, so that skew, the spare modules and the partition's views are unchanged
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set kept [[$iterm getInst] getName] 1
      }
    }
  }
  if {[llength [$net getBTerms]] > 0 && ![$net isSpecial]} {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}
# The scan enable's buffer tree is constant in the functional mode that the stage times, so its slews
# would go unseen there; it stays as built
set pending {}
set visited [dict create]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
        && ![dict exists $visited [$inst getName]]} {
      dict set visited [$inst getName] 1
      dict set kept [$inst getName] 1
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] getType] ne "CORE"
      || [regexp {^(DFF|SDF|ICG|TIE|TAP|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict set kept [$inst getName] 1
  }
}
# The database escapes brackets in names and the timer does not, so the kept names are matched without
# their escapes
set kept_names [dict create]
dict for {name value} $kept {
  set_dont_touch [get_cells $name]
  dict set kept_names [string map {\\ {}} $name] 1
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

remove_fillers
set start [masters]
recover_timing start
set start_setup [worst_slack -max]

if {$corner eq "slow"} {
  # SMALLER CELLS
  # A cell may take any master of its function at another size or threshold that is no larger. Each cell
  # takes the smallest, RVT before LVT at one size, that keeps every path through its pins at or above
  # the margin. Slacks are read again after each swap, so later cells see the earlier swaps. Cells go in
  # order of slack, most first. A swap must also leave its loads' other paths at the margin, or no worse
  # where they were under it. A smaller footprint moves pins and reroutes nets, which took back up to
  # 3 ps on the slice, so such a swap must leave the route guard beyond the margin.
  set route_guard $::env(POWER_RECOVERY_ROUTE_GUARD)

  # A smaller driver on a long or wide net can break the library's slew limit while its paths keep their
  # slack, so no swap may take a driven slew past the limit
  set slew_limit [sta::max_slew_check_limit]
  set families [dict create]
  set areas [dict create]
  foreach cell [get_lib_cells *_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[dict exists $areas $name] || [get_property $cell dont_use]
        || ![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L)$} $name -> function]} {
      continue
    }
    dict set areas $name [get_property $cell area]
    dict lappend families $function [list $name [get_property $cell area] [string index $name end]]
  }

  set candidates {}
  foreach inst [get_cells *] {
    set name [get_name $inst]
    if {[dict exists $kept_names [string map {\\ {}} $name]] || ![dict exists $areas [get_property $inst ref_name]]} {
      continue
    }
    set slack [through_slack $inst]
    if {$slack > $setup_margin} {
      lappend candidates [list $name $slack]
    }
  }
  utl::info FLW 964 "Power recovery: [llength $candidates] cells on paths above $setup_margin ps"

  global_route -start_incremental
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $entry 0]
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L)$} $master -> function vt
    set area [dict get $areas $master]
    set choices {}
    foreach choice [dict get $families $function] {
      lassign $choice other other_area other_vt
      if {$other_area > $area || ($other_vt ne $vt && !$::env(POWER_RECOVERY_VT_SWAP))} {
        continue
      }
      if {$other_area == $area && !($vt eq "L" && $other_vt eq "R")} {
        continue
      }
      lappend choices [list $other $other_area [expr {$other_vt eq "R" ? 0 : 1}]]
    }
    set loads_before [load_slack $inst]
    foreach choice [lsort -real -index 1 [lsort -integer -index 2 $choices]] {
      set other [lindex $choice 0]
      set required [expr {[footprint $other] eq [footprint $master] ? $setup_margin : $setup_margin + $route_guard}]
      replace_cell $name $other
      if {[through_slack $inst] >= $required && [load_slack $inst] >= min($required, $loads_before)
          && [driven_slew $inst] <= $slew_limit} {
        break
      }
      replace_cell $name $master
    }
  }
  set floor [expr {min($setup_margin, $start_setup)}]
  revert_below $start $floor threshold
  revert_below $start $floor master
  reroute_changes $start
  recover_timing recovered

  # SETUP ON THE NEW WIRES
  # The rerouted nets take back a few picoseconds. Changed cells on paths that fall under the margin
  # take LVT at their new size, and only where that is not enough their first masters, which are
  # rerouted once more.
  for {set round 1} {$round <= 3 && [worst_slack -max] < $floor} {incr round} {
    revert_below $start $floor threshold
    if {[worst_slack -max] < $floor} {
      set before_round [masters]
      global_route -start_incremental
      revert_below $start [expr {$floor + $route_guard}] master
      reroute_changes $before_round
    }
    recover_timing setup$round
  }

  # SLEW ON THE NEW WIRES
  # A longer route can take a smaller driver past the slew limit, or a net to a moved load, so changed
  # cells on a net with a pin over the limit take their first masters back and are rerouted
  for {set round 1} {$round <= 2 && [sta::max_slew_violation_count] > 0} {incr round} {
    set before_round [masters]
    set reverted 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]
          && [touched_slew [get_cells $name]] > $slew_limit} {
        replace_cell $name [lindex [dict get $start $name] 0]
        incr reverted
      }
    }
    utl::info FLW 969 "Power recovery: $reverted cells over the slew limit take their first masters"
    if {$reverted == 0} {
      break
    }
    global_route -start_incremental
    reroute_changes $before_round
    recover_timing slew$round
  }
  report_changes $start $::env(REPORTS_DIR)/recover_changes.tsv
} else {
  # HOLD
  # Smaller cells unload their drivers and rerouted nets change, so hold is read again on the new wires
  # and mended by delay cells where an endpoint misses the hold margin
  if {[worst_slack -min] < $hold_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -verbose
    reroute_changes $start
    recover_timing hold
  }
  report_changes $start $::env(REPORTS_DIR)/recover_hold_changes.tsv

  # FILL AND SUPPLIES
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
write_db $::env(POWER_RECOVERY_RESULT)
