source $::env(PROJECT_FLOW)/prach_top/port_tree.tcl
source $::env(PROJECT_FLOW)/post_cts.tcl
