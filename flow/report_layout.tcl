source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# Placed stages are estimated from the placement, the global routes from their guides, and the final
# layout from its extraction, read into each corner
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(LAYOUT_REPORT) w]

# COUNTS AND UTILIZATION
# Utilization counts standard cells, taps and buffers included, and macros over the core; fill and decap
# are left out
proc clock_driver {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  return [expr {[[$output getNet] getSigType] eq "CLOCK"}]
}

set counts [dict create instances 0 macros 0 flops 0 buffers 0 hold_cells 0 clock_buffers 0 taps 0 other 0]
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict incr counts instances
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  } elseif {[string match HB* $name]} {
    dict incr counts hold_cells
  } elseif {[regexp {^(BUF|INV)} $name] && [clock_driver $inst]} {
    dict incr counts clock_buffers
  } elseif {[regexp {^(BUF|INV)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts other
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set standard [expr {[dict get $counts instances] - [dict get $counts macros]}]
dict for {key value} $counts {
  puts $report [format "%-28s %d" $key $value]
}
puts $report [format "%-28s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-28s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-28s %.1f" core_area_um2 $core_area]
puts $report [format "%-28s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %.2f" slvt_pct [expr {100.0 * $slvt / max(1, $standard)}]]

# TIMING
foreach side {max min} {
  puts $report [format "%-28s %.1f" worst_slack_${side}_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $report [format "%-28s %.1f" total_negative_slack_${side}_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -corner slow -format end >> $::env(LAYOUT_REPORT)
report_checks -path_delay min -group_path_count 5 -corner fast -format end >> $::env(LAYOUT_REPORT)
report_checks -path_delay max -group_path_count 2 -corner slow -fields {fanout cap slew} >> $::env(LAYOUT_REPORT)
if {$stage ne "3_place"} {
  report_clock_skew >> $::env(LAYOUT_REPORT)
  report_clock_latency >> $::env(LAYOUT_REPORT)
}

# PLACED DEF
# The placement-only blockages beside the SRAM pins are left out, as DEF can't hold a soft partial blockage
if {[info exists ::env(LAYOUT_DEF)]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  write_def $::env(LAYOUT_DEF)
}
