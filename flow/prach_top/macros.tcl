source $::env(PROJECT_FLOW)/macros.tcl
source $::env(PROJECT_FLOW)/prach_top/layout.tcl

# PARTITIONS
set places [partition_places $channel]
dict for {name x} $places {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
}

# CHANNEL REGIONS
# The spectrum, command and status stages are held under their slice, the report stage over the combiner
# and the reset synchronizer under it. The registers carry their unit's path in the flat netlist, and the
# inverters on their outputs join them.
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

  # A region keeps every other cell out, so the inverters that give the stage's flops their true outputs
  # join it; left out, they piled up at its edges
  set followers 0
  foreach inst [$region getRegionInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set follower [$load getInst]
        if {[$load isInputSignal] && [$follower getRegion] eq "NULL" &&
            [string match INV* [[$follower getMaster] getName]]} {
          $region addInst $follower
          incr followers
        }
      }
    }
  }
  utl::info FLW 906 "Region $name: $members instances and $followers inverters"
}

set order [partition_order]
set combiner [lindex $order 2]
set combiner_x [dict get $places $combiner]
set combiner_end [expr {$combiner_x + [partition_width $combiner]}]

# The report stage keeps to the span of the report pins, which the die's and the combiner's share. Left
# free, it was placed at the combiner's north-east corner among the gather buses of slices 2 and 3.
set report_x [expr {$combiner_x + 0.41 * [partition_width $combiner]}]
set report_end [expr {$combiner_x + 0.59 * [partition_width $combiner]}]
channel_region report $report_x $north_y $report_end $die_height u_report_stage

# The reset synchronizer and port gate sit under the combiner, next to the clock and reset pins and
# midway to the units that their synchronous reset reaches
channel_region reset $combiner_x 0 $combiner_end $channel {u_reset_sync u_port_gate}

# Each spectrum stage keeps to the span of its slice's spectrum pins, which the die's pins share, and the
# command and status stages to the span of its sequencer and tone pins. Held anywhere under the slice, the
# spectrum stages of slices 2 and 3 packed at the slice's west corner, so that every spectrum bit ran west
# and back east across the command bus of those slices.
foreach index {0 1 2 3} slice [lreplace $order 2 2] {
  set x0 [dict get $places $slice]
  set width [partition_width $slice]
  channel_region spectrum$index [expr {$x0 + 0.03 * $width}] 0 [expr {$x0 + 0.41 * $width}] $channel \
    [list u_fft_stage$index]
  channel_region command$index [expr {$x0 + 0.49 * $width}] 0 [expr {$x0 + 0.89 * $width}] $channel \
    [list u_command_stage$index u_status_stage$index]
}

# TONE GENERATOR
# Left free, the tone generator's 4,400 cells gathered at the combiner's north-east corner, where the
# gather buses of slices 2 and 3 run west along the north channel into the combiner, and its tone and pass
# buses turned down the channel beside the combiner to the command stages of slices 2 and 3. Global routing
# there overflowed by 1,219 tracks, and detours gave the gather nets 0.79 ns of slew. Under the combiner,
# beside the reset synchronizer and the port gate, it overflowed by 5,203 tracks where its buses left the
# region. It is held in the channel between the combiner and slice 2, clear of both channel mouths: its
# buses leave at the channel's south end, between the command stages of slices 1 and 2, and the north
# corner keeps to the gather buses. Its gates carry no unit path in the flat netlist, so the gates whose
# every load lies in the unit join it (the registers' fan-in cones that no other unit shares).
proc add_fanin_cones {region prefix} {
  set members {}
  foreach inst [$region getRegionInsts] {
    dict set members [$inst getName] 1
  }
  set queue [$region getRegionInsts]
  set added 0
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver_term [$net getITerms] {
        if {![$driver_term isOutputSignal]} continue
        set driver [$driver_term getInst]
        set name [$driver getName]
        if {[dict exists $members $name] || [string match *.* $name] || [$driver getRegion] ne "NULL" ||
            [[$driver getMaster] isBlock] || [[$driver getMaster] getType] ne "CORE"} continue
        set owned 1
        foreach out [$driver getITerms] {
          set out_net [$out getNet]
          if {![$out isOutputSignal] || $out_net eq "NULL"} continue
          if {[llength [$out_net getBTerms]]} { set owned 0; break }
          foreach load [$out_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set owned 0; break }
          }
          if {!$owned} break
        }
        if {!$owned} continue
        $region addInst $driver
        dict set members $name 1
        lappend queue $driver
        incr added
      }
    }
  }
  utl::info FLW 908 "Region [$region getName]: $added gates of ${prefix}'s own fan-in cones"
}

set slice2_x [dict get $places [lindex $order 3]]
channel_region tone [expr {$combiner_end + 1.08}] [expr {$channel + 6.0}] [expr {$slice2_x - 1.08}] \
  [expr {$north_y - 6.0}] u_tone_generator
add_fanin_cones [$block findRegion tone] u_tone_generator

# STAGE FAN-IN CONES
# The gates that feed a stage's registers alone carry no unit path either. Left out of the stage's region,
# they were legalized at its edges: fft2's multiplexers stood with their port buffers at the east edge of
# its spectrum stage, and every data bit ran along the south channel to them and back, where global
# routing overflowed (release run release50c).
foreach index {0 1 2 3} {
  add_fanin_cones [$block findRegion spectrum$index] u_fft_stage$index
  add_fanin_cones [$block findRegion command$index] u_command_stage$index
}
add_fanin_cones [$block findRegion report] u_report_stage
