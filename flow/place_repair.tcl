# SETUP REPAIR
# Placement alone leaves long channel wires with weak buffers, so setup is repaired once on the placed
# design, before the clock tree, and the moved cells are legalized again. The step keeps the flow's
# barred cells, which the placement stage does not carry over.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
