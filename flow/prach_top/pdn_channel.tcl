# NORTH CHANNEL STACKS
# Over slice 1's north-east corner the north channel carries slice 1's gather responses and the buses of the
# configuration crossing and the sequencer, east and west. The core grid's via stacks from the M2 followpins
# to the M7 straps at x = 218.0, 239.6 and 261.2 um there take most east-west tracks on M4 and M6, and global
# routing overflowed at those columns (trials T4, T5 and E2). Their vias below M7 and their pads on M3 to M6 go,
# and the channel's followpins there are fed by the stacks 21.6 um to either side. The straps keep their vias
# to M8.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bottom [expr {[[$block getDieArea] yMax] - round(12.0 * $micron)}]
set columns {{217.4 219.8} {239.0 241.4} {260.6 263.0}}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $bottom} continue
      set inside 0
      foreach column $columns {
        lassign $column left right
        if {[$box xMin] >= round($left * $micron) && [$box xMax] <= round($right * $micron)} { set inside 1 }
      }
      if {!$inside} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni {M3 M4 M5 M6 M7} || ([$box isVia] == 0 && $layer eq "M7")} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 910 "North channel via stacks removed at x = 218.0, 239.6 and 261.2 um: $removed shapes"
