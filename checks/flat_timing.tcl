set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)

# LIBRARIES AND NETLISTS
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# PARASITICS
# The top's own nets first, then each partition's under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
  read_spef -path $instance $spef
}

# CONSTRAINTS
# The top's constraints as sign-off reads them once the tree is built, with clocks propagated into every level
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs inside the partitions have a typical view only, and carry 10% each way as their own level's
# constraints give them
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# SLACK
set report $::env(FLAT_REPORT)
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > $report.hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "FLAT SLACK $mode $corner setup $setup hold $hold"
