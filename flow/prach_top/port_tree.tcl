# PORT STAGE CLOCKS
# Sign-off holds the registers on port paths within 49 ps of the mean clock arrival at the registers, each
# taken midway between its early and late arrival. The tree reached some port stages, those under the
# slices farthest from the clock pin, one buffer deeper than the rest, 60 to 75 ps late; at freeze 4 it
# reached the port stages east of the combiner 69 ps early. Each pass times the tree anew with the helper
# that the constraints use for the mean. A leaf buffer that clocks a port register over 20 ps late takes its
# clock from one level up; the port registers on one net that are clocked over 20 ps early get a buffer of
# their own ahead of their clock pins, one more in each pass while they stay early.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_tree_corner slow
set port_tree_bound 20.0
set port_tree_delay_cell BUFx4_ASAP7_75t_R
set port_tree_group 12

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port_registers {}
# The database escapes the brackets of bus register names and the timer does not, so registers are matched
# through the timer's own mapping, not by name
# Scan, test and reset inputs reach every register through its scan enable or reset and are no port paths
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]] && [get_name $port] ni {test_mode rst_n hresetn}} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend port_registers $inst
  }
}
set port_registers [lsort -unique $port_registers]

set lifted_total 0
set delayed_total 0
for {set pass 0} {$pass < 5} {incr pass} {
  # {pin arrival} of the clk registers at the slow corner, or the only one loaded, in the constraints' time unit
  set sinks [::clock_arrival::sinks clk]
  if {[dict size $sinks] == 1} {
    set port_tree_corner [lindex [dict keys $sinks] 0]
  }
  if {![dict exists $sinks $port_tree_corner]} {
    utl::error FLW 933 "Port stage clocks: no arrival at the $port_tree_corner corner"
  }
  set arrivals {}
  dict for {pin time} [dict get $sinks $port_tree_corner] {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $time
  }
  set mean [::clock_arrival::mean [dict get $sinks $port_tree_corner]]

  set lifted {}
  set early {}
  set worst 0.0
  foreach inst $port_registers {
    if {![dict exists $arrivals [$inst getName]]} continue
    set offset [expr {[dict get $arrivals [$inst getName]] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    set net [[$inst findITerm CLK] getNet]
    if {$offset > $port_tree_bound} {
      set leaf [driver_of $net]
      if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]] || $leaf in $lifted} continue
      set parent [driver_of [[$leaf findITerm A] getNet]]
      if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
      set earlier [[$parent findITerm A] getNet]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $earlier
      lappend lifted $leaf
    } elseif {$offset < -$port_tree_bound} {
      dict lappend early [$net getName] $inst
    }
  }
  utl::info FLW 930 [format "Port stage clocks, pass %d: mean arrival %.1f, farthest port register %.1f off" \
    $pass $mean $worst]

  set delayed 0
  dict for {net_name insts} $early {
    for {set first 0} {$first < [llength $insts]} {incr first $port_tree_group} {
      set group [lrange $insts $first [expr {$first + $port_tree_group - 1}]]
      set x 0
      set y 0
      set pins {}
      foreach inst $group {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
      }
      set location [list [expr {double($x) / [llength $group] / $micron}] \
        [expr {double($y) / [llength $group] / $micron}]]
      insert_buffer -load_pins $pins -buffer_cell $port_tree_delay_cell -location $location \
        -buffer_name port_delay -net_name port_delay_net
      incr delayed
    }
  }
  estimate_parasitics -placement
  incr lifted_total [llength $lifted]
  incr delayed_total $delayed
  if {![llength $lifted] && !$delayed} break
}
utl::info FLW 934 "Port stage clocks: $lifted_total leaf buffers lifted, $delayed_total delay buffers inserted"
