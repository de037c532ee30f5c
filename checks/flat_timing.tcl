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

# UNANNOTATED DRIVERS
# Each driver that no SPEF covers is listed with its class, and whether a timed path runs through it
set report $::env(FLAT_REPORT)
report_parasitic_annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing [open $report.unannotated.tsv w]
puts $listing "driver\tcell\tnet\tloads\tclass\ttimed"
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin]} {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength $port]} {
    set cell port
    set net [get_nets -quiet -of_objects $port]
  } else {
    puts "FLAT UNPARSED $name"
    continue
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  # A tie cell holds a constant and an unloaded driver ends no path, so only the others are traced
  set timed 0
  if {[string match TIE* $cell]} {
    set class tie
  } elseif {$loads == 0 && $cell eq "port"} {
    set class unread_input
  } elseif {$loads == 0} {
    set class unused_output
  } else {
    if {$cell eq "port"} {
      set class input_port
    } elseif {[sta::is_clock [lindex $pin 0]]} {
      set class clock
    } else {
      set class other
    }
    set object [expr {[llength $pin] ? $pin : $port}]
    with_output_to_variable paths { report_checks -through $object -path_delay min_max -format end }
    if {[regexp {\(MET\)|\(VIOLATED\)} $paths]} {
      set timed 1
    }
  }
  puts $listing "$name\t$cell\t[expr {[llength $net] ? [get_full_name $net] : {-}}]\t$loads\t$class\t$timed"
}
close $listing

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > $report.hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "FLAT SLACK $mode $corner setup $setup hold $hold"
