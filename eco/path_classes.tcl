# LIBRARIES AND LAYOUT
foreach lef $::env(CLASS_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLASS_NETLIST)
link_design $::env(CLASS_LEVEL)
read_spef $::env(CLASS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# ENDPOINTS
# The worst path to every endpoint of the main clock, with its startpoint
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format summary > $::env(CLASS_REPORT)
puts "CLASS DONE"
