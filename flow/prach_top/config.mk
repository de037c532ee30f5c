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

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/prach_top/pre_floorplan.tcl

# SPARE MODULES
export SPARE_SITES = $(PROJECT_FLOW)/prach_top/spare_sites.tcl

# OUTLINE
# Four slices and the combiner in a row, 132 um tall, with 12 um channels around and between them:
# 4 x 111.456 + 140.94 + 6 x 12 = 658.764 um by 12 + 132 + 12 = 156 um. The partitions east of the
# combiner stand 12 nm further west, on the M5 track pitch, so the die is 658.752 um wide.
export DIE_AREA = 0 0 658.752 156.0
export CORE_AREA = 0.54 0.54 658.212 155.46
export PLACE_DENSITY = 0.40
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PROJECT_FLOW)/prach_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW)/prach_top/pdn_channel.tcl

# RESET TIMING
# The stages that repair timing from the flow's written constraints time rst_n through the synchronizers'
# clear arcs as the top's constraints do
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/prach_top/place_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/prach_top/timer.tcl

# PORT BUFFERS
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/prach_top/port_buffers.tcl

# CONTROL UNITS
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/prach_top/spread.tcl

# CLOCK TREE
# The top's registers stand along 660 um of channels; a tighter bound keeps the stages that face the
# partitions and the ports within the port-skew limit of the mean arrival
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -max_skew 20 -max_slew 45
export PRE_CTS_TCL = $(PROJECT_FLOW)/prach_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/prach_top/post_cts.tcl

# HOLD
# With freeze 3's gates in its tree, the top's routed layout missed hold on fft3_data[20] by 0.16 ps at FF
# with a margin of 10 ps
export HOLD_SLACK_MARGIN = 15

# GDS
# The partitions' own layouts are merged into the top's stream
export ADDITIONAL_GDS = $(FLOW_BUILD)/prach_slice/results/asap7/prach_slice/base/6_final.gds \
  $(FLOW_BUILD)/prach_combiner/results/asap7/prach_combiner/base/6_final.gds
