# The clock gates go back to placed cells once the tree stands
foreach gate $::held_clock_gates {
  $gate setPlacementStatus PLACED
}

source $::env(PROJECT_FLOW)/prach_top/port_tree.tcl
source $::env(PROJECT_FLOW)/post_cts.tcl
