source $::env(PROJECT_FLOW)/pins.tcl
source $::env(PROJECT_FLOW)/prach_top/layout.tcl

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set places [partition_places $channel]

# Fractions of the die's width under a stretch of one partition, given as fractions of its width
proc under {places die_width name from to} {
  set x [dict get $places $name]
  set width [partition_width $name]
  return [list [expr {($x + $from * $width) / $die_width}] [expr {($x + $to * $width) / $die_width}]]
}

# SOUTH EDGE
# Each spectrum port under the spectrum pins of its slice, the clock and reset under the combiner's
set order [partition_order]
set combiner [lindex $order 2]
foreach port {0 1 2 3} slice [lreplace $order 2 2] {
  pin_group fft${port}_* bottom {*}[under $places $die_width $slice 0.04 0.40]
}
pin_group {clk rst_n} bottom {*}[under $places $die_width $combiner 0.46 0.50]

# NORTH EDGE
pin_group rpt_* top {*}[under $places $die_width $combiner 0.42 0.58]

# WEST EDGE
pin_group {hclk hresetn} left 0.48 0.52
pin_group ahb_* left 0.10 0.46

# EAST EDGE
pin_group {scan_en test_mode scan_in* scan_out*} right 0.05 0.95
