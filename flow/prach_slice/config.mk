export DESIGN_NAME = prach_slice
export DESIGN_NICKNAME = prach_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# OUTLINE
# Placement gives 3,435 um2 of standard cells (taps and buffers included) beside six SRAMs of 3,531 um2,
# and the clock tree, hold cells and repair add about 170 um2 by global routing. 2,044 sites (110.376 um)
# by 484 rows (130.68 um) give 14,424 um2 of core, for about 49.5% routed against the specification's 50%.
# The layout measured 48.4% placed and 49.1% routed. The core is inset by 0.54 um in a 111.456 x 132.0 um
# die.
export DIE_AREA = 0 0 111.456 132.0
export CORE_AREA = 0.54 0.54 110.916 131.22
export PLACE_DENSITY = 0.52

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_FLOW)/pdn_partition.tcl

# HOLD
# At a margin of 10 ps the slice signed off with hold +2.3 ps at FF on a scan link (run partition_signoff);
# the ECO speeds paths up and must keep hold at FF, so the slice repairs hold to 15 ps.
export HOLD_SLACK_MARGIN = 15
