# PORT STAGE CLOCKS
# The tree reaches some port stages, those under the slices farthest from the clock pin, one buffer deeper
# than the rest, and their registers came 60 to 75 ps after the mean arrival against a port-skew limit of
# 49 ps. Each leaf buffer that clocks a port register over 25 ps late takes its clock from one level up.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {inst} {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq ""} { return 0.0 }
  return $arrival
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells -clock [get_clocks clk]] {
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
  }
}
set total 0.0
foreach inst $registers {
  set total [expr {$total + [clock_arrival $inst]}]
}
set mean [expr {$total / max(1, [llength $registers])}]

set port_registers {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend port_registers $inst
  }
}

# Up to three passes, each timed anew, since a leaf one level up can still be late
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  set lifted {}
  foreach inst [lsort -unique $port_registers] {
    if {[clock_arrival $inst] < $mean + 25.0} continue
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]] || $leaf in $lifted} continue
    set parent [driver_of [[$leaf findITerm A] getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
    set earlier [[$parent findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $earlier
    lappend lifted $leaf
  }
  estimate_parasitics -placement
  incr moved [llength $lifted]
  if {![llength $lifted]} break
}
utl::info FLW 930 [format "Port stage clocks: %d leaf buffers lifted, mean arrival %.1f ps" $moved $mean]
