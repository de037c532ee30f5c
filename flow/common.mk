export PLATFORM = asap7
export PROJECT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(PROJECT_FLOW)/..)

# LIBRARIES
# Flops, taps and clock buffers come from RVT; LVT is free for logic and repair
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW)/rc.tcl

# SYNTHESIS
# The netlist comes from the project's own synthesis step, and the flow only reads it
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export PROJECT_SDC = $(SDC_FILE)

# FLOORPLAN
export FOOTPRINT_TCL = $(PROJECT_FLOW)/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/$(DESIGN_NAME)/macros.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_FLOW)/tapcell.tcl

# SPARE MODULES
# One module a 20 um square puts a whole module within about 14 um of every cell. A grid point whose
# module finds no free stretch within 6 um, under an SRAM, is left out.
export SPARE_PITCH = 20
export SPARE_REACH = 6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# REPAIR
export SETUP_SLACK_MARGIN = 20

# CLOCK TREE
# BUFx12 throughout, with skew bounded so that the tree builder does not spend it on timing
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -max_skew 40 -max_slew 45
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/post_cts.tcl

# HOLD
# Flat timing reads hold inside a partition up to 6 ps worse than the partition alone. A margin of 10 ps
# covers that; at 20 ps two scan links in five took a delay cell.
export HOLD_SLACK_MARGIN = 10

# POWER RECOVERY
# Paths keep 52 ps at the slow corner, the 940 ps revision's 40 ps of period and its round's 12 ps, so that
# the timing ECO finds every path it must mend as the base built it
export POWER_RECOVERY_SETUP_MARGIN = 52
export POWER_RECOVERY_ROUTE_GUARD = 3
export POWER_RECOVERY_HOLD_MARGIN = 0
export POWER_RECOVERY_VT_SWAP = 1
