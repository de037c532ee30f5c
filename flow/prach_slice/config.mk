export DESIGN_NAME = prach_slice
export DESIGN_NICKNAME = prach_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# OUTLINE
# 21,433 synthesized cells at 0.165 um2 a placed cell and six SRAMs (3,531 um2) fill half of a
# 108.216 x 130.68 um core (2,004 sites, 484 rows), inset by 0.54 um in a 109.296 x 132.0 um die
export DIE_AREA = 0 0 109.296 132.0
export CORE_AREA = 0.54 0.54 108.756 131.22
export PLACE_DENSITY = 0.52

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_FLOW)/pdn_partition.tcl
