# PARTITION ROW
# West to east: slice 0, slice 1, combiner, slice 2, slice 3, each 12 um from its neighbours and the die edge
set channel 12.0
set row_y $channel

proc partition_order {} {
  set slices {}
  set combiner {}
  foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
      prach_slice { lappend slices [$inst getName] }
      prach_combiner { lappend combiner [$inst getName] }
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != 4 || [llength $combiner] != 1} {
    utl::error FLW 904 "Expected 4 slices and a combiner, found [llength $slices] and [llength $combiner]"
  }
  return [concat [lrange $slices 0 1] $combiner [lrange $slices 2 3]]
}

# Lower-left x of each partition, by name. Each x is rounded down to the 48 nm pitch of M5, on which the
# partitions' north and south pins stand, so that every pin meets a routing track of the top.
proc partition_places {channel} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set places {}
  set x $channel
  foreach name [partition_order] {
    set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
    dict set places $name $x
    set width [expr {[[[$block findInst $name] getMaster] getWidth] / $micron}]
    set x [expr {$x + $width + $channel}]
  }
  return $places
}

proc partition_width {name} {
  set block [ord::get_db_block]
  return [expr {[[[$block findInst $name] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
}
