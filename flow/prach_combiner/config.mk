export DESIGN_NAME = prach_combiner
export DESIGN_NICKNAME = prach_combiner
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# OUTLINE
# Placement gives 4,883 um2 of standard cells (taps and buffers included) beside six SRAMs of 4,213 um2.
# The clock tree, hold cells and repair add about 300 um2 by global routing, so at the specification's
# 52% the core needs (4,883 + 300 + 4,213) / 0.52 = 18,070 um2. 2,590 sites (139.86 um) by 484 rows
# (130.68 um) give 18,277 um2, for about 51.4% routed; the layout measured 49.8% placed and 51.2% routed.
# The core is inset by 0.54 um in a 140.94 x 132.0 um die.
export DIE_AREA = 0 0 140.94 132.0
export CORE_AREA = 0.54 0.54 140.4 131.22
export PLACE_DENSITY = 0.54

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_FLOW)/pdn_partition.tcl
