source $::env(PROJECT_FLOW)/pins.tcl

# SOUTH EDGE
# Spectrum input at the west under bank A, clock and reset at the centre, tones and pass command under the lanes
pin_group fft_* bottom 0.04 0.40
pin_group {clk rst_n} bottom 0.44 0.48
pin_group {seq_* tone_*} bottom 0.50 0.88
pin_group {scan_en test_mode scan_in* scan_out*} bottom 0.90 0.98

# NORTH EDGE
# Gather link between the two lag-sum SRAMs
pin_group gather_* top 0.20 0.80
