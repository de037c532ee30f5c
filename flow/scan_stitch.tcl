# SCAN CHAINS
# Chains are stitched by location after a first placement: scan_in[n] to scan_out[n], one clock a chain.
# A gate on scan_en holds every scan output low in functional mode.
set block [ord::get_db_block]
set db [ord::get_db]

proc all_cells_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { return 0 }
  }
  return 1
}

if {![all_cells_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through a strip of flops: bands as tall as the strip is wide, up to one channel's 12 um,
# taken west to east and east to west in turn. A partition's strips are narrow, so its chains climb in
# short steps; the top's strips are long stretches of channel, which a band takes end to end.
proc serpentine {flops} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set band [expr {max(2 * $micron, min($width, 12 * $micron))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $bottom) / $band)}] $flop
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [dict keys $bands]] {
    if {$eastward} {
      lappend order {*}[lsort -integer -index 1 [dict get $bands $index]]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 [dict get $bands $index]]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc net_of_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan flop that a flop's output reaches directly or through one inverter or buffer
proc next_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
    if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
      set through [[$inst findITerm Y] getNet]
      if {$through eq "NULL"} continue
      foreach load [$through getITerms] {
        set target [$load getInst]
        if {[string match SDFH* [[$target getMaster] getName]] && [[$load getMTerm] getName] eq "D"} { return $target }
      }
    }
  }
  return ""
}

# SYNCHRONIZERS
# A synchronizer's second stage follows its first on the chain, so that the first stage feeds nothing but
# the second and no chain ends on it
set followers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match *sync.first_stage* [$inst getName]]} continue
  set second [next_flop $inst]
  if {$second eq ""} {
    utl::error FLW 923 "No second stage found after [$inst getName]"
  }
  dict set followers $inst $second
}
set seconds [dict values $followers]

# FLOPS BY CLOCK
# Reset synchronizer stages have no scan twin and stay off the chains
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$inst in $seconds} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 920 "No clock port found for [$inst getName]"
  }
  lassign [location $inst] x y
  dict lappend domains $root [list $inst $x $y]
}

# CHAIN PORTS
# A chain takes each scan input that nothing reads yet; its scan output has the same index
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} continue
  lappend free $index
}
set free [lsort -integer $free]

# The clock with most flops takes the lowest chains, every other clock one chain from the top
set order {}
dict for {root flops} $domains {
  lappend order [list $root [llength $flops]]
}
set order [lsort -integer -decreasing -index 1 $order]
set chains [dict create]
set others [lrange $order 1 end]
if {[llength $free] < [llength $order]} {
  utl::error FLW 921 "[llength $order] clocks but [llength $free] free scan inputs"
}
set main_count [expr {[llength $free] - [llength $others]}]
dict set chains [lindex $order 0 0] [lrange $free 0 [expr {$main_count - 1}]]
set position $main_count
foreach other $others {
  dict set chains [lindex $other 0] [list [lindex $free $position]]
  incr position
}

# STITCH
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [net_of_bterm scan_en]
set stitched 0
dict for {root indexes} $chains {
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set count [llength $indexes]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $indexes $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach member [serpentine [lrange $flops $first $last]] {
      lappend members $member
      set inst [lindex $member 0]
      if {[dict exists $followers $inst]} {
        lappend members [list [dict get $followers $inst]]
      }
    }

    set previous [net_of_bterm scan_in\[$index\]]
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block scan_q_[incr stitched]]
        [$inst findITerm QN] connect $output
      }
      set previous $output
    }

    # The output gate replaces whatever held the port low
    set port [$block findBTerm scan_out\[$index\]]
    set old [$port getNet]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    $port connect $gated
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set last_flop [lindex $members end 0]
    $gate setLocation {*}[location $last_flop]
    $gate setPlacementStatus PLACED
    utl::info FLW 922 "Scan chain $index on $root: [llength $members] flops"
  }
}

# The output gates are new instances, so they need the supply connections that the grid gave the others
global_connect
