source $::env(PROJECT_FLOW)/macros.tcl

# STACKS
# The power store's three copies stand as three stacks of two banks along the south edge, so that no
# column of macros sets the partition's height. Copy 0 faces east from the west edge, copy 2 faces
# west from the east edge, and copy 1 stands between them facing west. The gather takes the north band.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set srams [macros_of fakeram_256x64]
if {[llength $srams] != 6} {
  utl::error FLW 903 "Expected 6 power-store SRAMs, found [llength $srams]"
}
lassign [macro_size [lindex $srams 0]] sram_width sram_height

# Stacked macros keep one halo of rows between them, which tapcell removes
set gap 1.08
set lower_y $core_y0
set upper_y [expr {$lower_y + $sram_height + $gap}]

# Copy 1 splits the logic between the stacks into two corridors of equal width
set corridor [expr {($core_x1 - $core_x0 - 3 * $sram_width) / 2}]
set middle_x [expr {$core_x0 + $sram_width + $corridor}]
set east_x [expr {$core_x1 - $sram_width}]

set stacks [list $core_x0 MY $middle_x R0 $east_x R0]
foreach {x orientation} $stacks {lower upper} $srams {
  place_macro -macro_name $lower -location [list $x $lower_y] -orientation $orientation
  place_macro -macro_name $upper -location [list $x $upper_y] -orientation $orientation
}

# HOLD BUFFER ROOM
foreach {x orientation} $stacks {lower upper} $srams {
  set side [expr {$orientation eq "MY" ? "east" : "west"}]
  pin_edge_keepout $lower $side 4.0 50
  pin_edge_keepout $upper $side 4.0 50
}
