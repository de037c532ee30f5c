source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# A fresh global route of the finished layout, with the flow's layers and adjustments, measures the
# overflow of its placement. The detailed wires are dropped first, as the router keeps any net that has
# them, and nothing is written back.
source $::env(FASTROUTE_TCL)
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
