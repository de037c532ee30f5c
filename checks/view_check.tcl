# LIBRARIES AND DESIGN
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}

# CONSTRAINTS
# The partition's own SDC in functional mode, with port delays counted from the clock's edge at the port
# (no reference pin) and every input at a set transition without a driving cell, so that the partition and
# its view see exactly the same outside. Sign-off's driver on the clock port sees the port's wire where the
# view has a lumped pin, which alone moved port paths by 2 to 3 ps either way.
set ::env(SIGNOFF_MODE) func
set ::env(BLOCK_VIEWS) 1
read_sdc $::env(VIEW_SDC)
lassign $::env(VIEW_SLEWS) data_slew clock_slew
set_input_transition $data_slew [all_inputs]
set_input_transition $clock_slew [get_ports $::env(VIEW_CLOCK)]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}

# PORTS
set out [open $::env(VIEW_REPORT) w]
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}
set clocks [get_ports $::env(VIEW_CLOCK)]
foreach port [all_inputs] {
  if {[lsearch -exact $clocks $port] >= 0} {
    continue
  }
  set name [get_full_name $port]
  puts $out "in\t$name\t[worst max -from $port]\t[worst min -from $port]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $out "out\t$name\t[worst max -to $port]\t[worst min -to $port]"
}

# INSIDE
# The block's worst path that neither starts nor ends at a port, SRAMs and clock gates included; the view
# gives the same as a minimum period
if {$::env(VIEW_TOP) eq $::env(VIEW_LEVEL)} {
  foreach side {max min} {
    set found($side) none
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port] || [[$end pin] is_top_level_port]} {
        continue
      }
      set slack [expr {[$end slack] * 1e12}]
      if {$found($side) eq "none" || $slack < $found($side)} {
        set found($side) [format %.2f $slack]
        set where($side) "[get_full_name $start] [get_full_name [$end pin]]"
      }
    }
  }
  puts $out "inside\tregisters\t$found(max)\t$found(min)"
  if {[info exists where(max)]} {
    puts "VIEW INSIDE max $where(max)"
  }
} else {
  with_output_to_variable text { report_check_types -min_period -digits 4 }
  puts $out "period\tview\t[string map {\n { }} $text]"
}
close $out

# PATHS IN FULL
if {[info exists ::env(VIEW_DETAIL)]} {
  foreach {side from to} $::env(VIEW_DETAIL) {
    set args [list -path_delay $side -format full_clock_expanded -digits 2 -fields {slew cap}]
    if {$from ne "-"} { lappend args -from [get_ports $from] }
    if {$to ne "-"} { lappend args -to [get_ports $to] }
    report_checks {*}$args
  }
  report_check_types -min_period -digits 4
}
puts "VIEW CHECK DONE"
