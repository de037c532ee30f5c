# NORTH CHANNEL STACKS
# Over slice 1's north-east corner the north channel carries slice 1's gather responses and the buses of the
# configuration crossing and the sequencer, east and west. The core grid's via stacks from M2 to M7 at
# x = 239.6 um there take most east-west tracks on M4 and M6, and global routing overflowed most at that
# column (trial T4). Those stacks go, and the channel's followpins there are fed by the stacks 21.6 um to
# either side.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set left [expr {round(239.0 * $micron)}]
set right [expr {round(241.4 * $micron)}]
set bottom [expr {$die_top - round(12.0 * $micron)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 910 "North channel via stacks removed at x = 239.6 um: $removed vias"
