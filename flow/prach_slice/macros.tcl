source $::env(PROJECT_FLOW)/macros.tcl

# COLUMNS
# Bank A stands on the west edge, mirrored so that its pins face east; bank B on the east edge faces west.
# The banks start at the south, next to the spectrum input, and each column ends at the north with its
# lag-sum SRAM, next to the gather pins. The lanes fill the middle and the pockets between bank and store.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set banks [macros_of fakeram_256x64]
set stores [macros_of fakeram7_128x64]
if {[llength $banks] != 4 || [llength $stores] != 2} {
  utl::error FLW 902 "Expected 4 bank and 2 lag-sum SRAMs, found [llength $banks] and [llength $stores]"
}
set bank_a [lrange $banks 0 1]
set bank_b [lrange $banks 2 3]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $stores 0]] store_width store_height

# Stacked macros keep one halo of rows between them, which tapcell removes
set gap 1.08
set lower_y $core_y0
set upper_y [expr {$lower_y + $bank_height + $gap}]
# Placement rounds the location up to the manufacturing grid, so keep one grid step below the core's top
set store_y [expr {$core_y1 - $store_height - 0.05}]
set east_x [expr {$core_x1 - $bank_width}]

place_macro -macro_name [lindex $bank_a 0] -location [list $core_x0 $lower_y] -orientation MY
place_macro -macro_name [lindex $bank_a 1] -location [list $core_x0 $upper_y] -orientation MY
place_macro -macro_name [lindex $stores 0] -location [list $core_x0 $store_y] -orientation MY
place_macro -macro_name [lindex $bank_b 0] -location [list $east_x $lower_y] -orientation R0
place_macro -macro_name [lindex $bank_b 1] -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name [lindex $stores 1] -location [list [expr {$core_x1 - $store_width}] $store_y] -orientation R0

# HOLD BUFFER ROOM
foreach name [concat $bank_a [lindex $stores 0]] {
  pin_edge_keepout $name east 4.0 50
}
foreach name [concat $bank_b [lindex $stores 1]] {
  pin_edge_keepout $name west 4.0 50
}
