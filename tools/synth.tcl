# Run as: gatesyn tools/synth.tcl (settings come from the environment, see tools/tools.mk)
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

# LIBRARIES
set_thread_count [setting SYNTH_THREADS 4]
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# DESIGN
set rtl_options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options [setting SYNTH_FILES]

# Registers pair by name with the RTL, hold their own polarity and stay even where constant or equal
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT medium]

report_results
write_netlist $netlist

# REPORTS
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
