export DESIGN_NAME = prach_combiner
export DESIGN_NICKNAME = prach_combiner
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# OUTLINE
# 27,767 synthesized cells at 0.165 um2 a placed cell and six SRAMs (4,213 um2) fill 52% of a
# 129.438 x 130.68 um core (2,397 sites, 484 rows), inset by 0.54 um in a 130.518 x 132.0 um die
export DIE_AREA = 0 0 130.518 132.0
export CORE_AREA = 0.54 0.54 129.978 131.22
export PLACE_DENSITY = 0.54

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_FLOW)/pdn_partition.tcl
