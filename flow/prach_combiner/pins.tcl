source $::env(PROJECT_FLOW)/pins.tcl

# NORTH EDGE
# Gather links in slice order with the report link at the centre, under the top's north channel
pin_group gather0_* top 0.02 0.21
pin_group gather1_* top 0.21 0.40
pin_group rpt_* top 0.42 0.58
pin_group gather2_* top 0.60 0.79
pin_group gather3_* top 0.79 0.98

# WEST EDGE
# Root configuration and handshake, facing the sequencer in the channel
pin_group seq_* left 0.30 0.36
pin_group cfg_* left 0.38 0.90

# SOUTH EDGE
pin_group {clk rst_n} bottom 0.46 0.50
pin_group {scan_en test_mode scan_in* scan_out*} bottom 0.80 0.95
