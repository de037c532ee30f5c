# The clock gates go back to placed cells once the tree stands
foreach gate $::held_clock_gates {
  $gate setPlacementStatus PLACED
}

source $::env(PROJECT_FLOW)/prach_top/port_tree.tcl

# UNLOADED CLOCK BUFFERS
# Release 1.2's top kept six leaf buffers of the tree with nothing on their outputs. Each such buffer goes,
# with its net, until none is left.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
utl::info FLW 931 "Unloaded clock buffers removed: $removed"

source $::env(PROJECT_FLOW)/post_cts.tcl
