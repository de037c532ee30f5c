source $::env(PROJECT_FLOW)/macros.tcl
source $::env(PROJECT_FLOW)/prach_top/layout.tcl

# PARTITIONS
set places [partition_places $channel]
dict for {name x} $places {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
}

# CHANNEL REGIONS
# The spectrum, command and status stages are held under their slice, the report stage over the combiner
# and the reset synchronizer under it. The registers carry their unit's path in the flat netlist, and its
# logic follows them.
# The AHB registers, the configuration crossing and the sequencer are left free. They hold 1,500 flops, and
# the crossing's 299-bit staging, hold and shadow sets feed the sequencer, whose loads lie along the whole
# strip. Held to the west channel, to the channel west of the combiner or to the north-west corner, the
# group overflowed global routing by 60,000 to 310,000 tracks. The tone generator is left free as well,
# and the gather stages, since each spans from its slice to the combiner and regions may not overlap.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
set north_y [expr {$die_height - $channel}]

proc channel_region {name x0 y0 x1 y1 prefixes} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string match $prefix.* $inst_name]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 905 "No instance of $prefixes for region $name"
  }
  utl::info FLW 906 "Region $name: $members instances"
}

set order [partition_order]
set combiner [lindex $order 2]
set combiner_x [dict get $places $combiner]
set combiner_end [expr {$combiner_x + [partition_width $combiner]}]

# The report stage keeps to the middle third over the combiner, between its report pins and the die's; at
# the combiner's north-east corner it crowded the gather buses of slices 2 and 3 on their way to its pins
set report_x [expr {$combiner_x + [partition_width $combiner] / 3}]
set report_end [expr {$combiner_x + 2 * [partition_width $combiner] / 3}]
channel_region report $report_x $north_y $report_end $die_height u_report_stage

# The reset synchronizer and port gate sit under the combiner, next to the clock and reset pins and
# midway to the units that their synchronous reset reaches
channel_region reset $combiner_x 0 $combiner_end $channel {u_reset_sync u_port_gate}

foreach index {0 1 2 3} slice [lreplace $order 2 2] {
  set x0 [dict get $places $slice]
  set x1 [expr {$x0 + [partition_width $slice]}]
  channel_region south$index $x0 0 $x1 $channel \
    [list u_fft_stage$index u_command_stage$index u_status_stage$index]
}
