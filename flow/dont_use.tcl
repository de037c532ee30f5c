# The floorplan stage resizes cells before any other stage has barred the flow's excluded cells
set_dont_use $::env(DONT_USE_CELLS)
