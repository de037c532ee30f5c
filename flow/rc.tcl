source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed from M4 up and mostly on M5,
# which has 19; with the platform's figure the tree builder sizes for a slower tree than the one routed
set_wire_rc -clock -layer M5

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the final report;
# these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
