source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(PLACED_REPORT) w]

# COUNTS AND UTILIZATION
# Utilization counts standard cells, taps and buffers included, and macros over the core
set counts [dict create instances 0 macros 0 flops 0 buffers 0 taps 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict incr counts instances
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|HB|INV)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts other
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
dict for {key value} $counts {
  puts $report [format "%-24s %d" $key $value]
}
puts $report [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %.1f" core_area_um2 $core_area]
puts $report [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# TIMING
foreach side {max min} {
  puts $report [format "%-24s %.1f" worst_slack_${side}_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $report [format "%-24s %.1f" total_negative_slack_${side}_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report

report_checks -path_delay max -group_path_count 3 -corner slow -format end >> $::env(PLACED_REPORT)
report_checks -path_delay max -group_path_count 3 -corner slow -fields {fanout cap slew} >> $::env(PLACED_REPORT)
# The placement-only blockages beside the SRAM pins are left out, as DEF can't hold a soft partial blockage
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
write_def $::env(PLACED_DEF)
