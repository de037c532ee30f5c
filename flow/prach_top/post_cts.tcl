# The clock gates go back to placed cells once the tree stands
foreach gate $::held_clock_gates {
  $gate setPlacementStatus PLACED
}

# GATE DRIVE
# The tree builder left the fourth response stage's gate driving four leaf buffers over a long net, and its
# ICGx1 gave them 0.39 ns of slew at SS against the 0.32 ns limit. A gate that drives more than one load or
# a net over 40 um takes the four-fold cell, which has the same pins.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set resized 0
foreach gate $::held_clock_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [$block getDbUnitsPerMicron]}]
  if {[llength [$net getITerms]] > 2 || $length > 40.0} {
    $gate swapMaster $strong_gate
    incr resized
  }
}
utl::info FLW 932 "Clock gates resized for drive: $resized of [llength $::held_clock_gates]"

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

# PORT STAGE CLOCKS
# Balanced last, on the stage's final cells. Balanced before the gate resize and the repair, the port
# registers left this stage up to 60 ps from the mean (release run release50b)
source $::env(PROJECT_FLOW)/prach_top/port_tree.tcl
detailed_placement
check_placement

# The port budgets count from the register nearest the mean arrival, which the balance moved, and the later
# stages read the constraints as this stage writes them
read_sdc $::env(PROJECT_SDC)
