# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which only the built tree gives, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# HOLD CELLS
# The platform bars every *xp* cell, the delay cells among them. Each SRAM input needs 50 ps of hold at
# the fast corner, which one or two delay cells give where it takes four or five BUFx2.
unset_dont_use [get_lib_cells HB*]

repair_timing_helper
detailed_placement
check_placement

# PLACEMENT KEEP-OUTS
# The soft blockages beside the SRAM pins kept room for the hold cells. DEF can't hold a soft partial
# blockage, and sign-off reads the layout as DEF, so they end here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
