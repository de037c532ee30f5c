source $::env(PROJECT_FLOW)/prach_top/timer.tcl
source $::env(PROJECT_FLOW)/place_repair.tcl
