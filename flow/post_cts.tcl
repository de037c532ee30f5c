# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which only the built tree gives, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
