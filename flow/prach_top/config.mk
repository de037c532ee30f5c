export DESIGN_NAME = prach_top
export DESIGN_NICKNAME = prach_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# PARTITIONS
# The slices and the combiner enter as hardened blocks, by the abstracts of their own layouts
PARTITION_VIEWS = $(FLOW_BUILD)/prach_slice/views $(FLOW_BUILD)/prach_combiner/views
export MACRO_LEFS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*.lef))
export MACRO_LIBS =
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_fast.lib))
export ADDITIONAL_LIBS = $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_slow.lib))

# OUTLINE
# Four slices and the combiner in a row, 132 um tall, with 12 um channels around and between them:
# 4 x 109.296 + 130.518 + 6 x 12 = 639.702 um by 12 + 132 + 12 = 156 um
export DIE_AREA = 0 0 639.702 156.0
export CORE_AREA = 0.54 0.54 639.162 155.46
export PLACE_DENSITY = 0.40
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PROJECT_FLOW)/prach_top/pdn.tcl
