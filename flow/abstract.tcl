# One corner a session, as several loaded corners give every view the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The views are written without the ports' driving cell, which would count into every arc
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
