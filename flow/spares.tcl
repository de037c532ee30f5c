# SPARE MODULES
# Each module is one row of RVT cells, placed and fixed before the logic, with its inputs on the module's own
# tie cells and its outputs open. A partition takes a module at each point of a grid over its core; the top
# reads its sites from its own table. The flop is a scan flop on its domain's clock root, so that the stitcher
# puts it on a chain and the tree builder makes it a sink.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Kind, master and the tie that holds its inputs. The ties stand mid-module to keep their nets short.
set ::spare_cells {
  inv_0   INVx1   lo
  inv_1   INVx1   lo
  buf     BUFx4   lo
  nand2_0 NAND2x1 lo
  nand2_1 NAND2x1 lo
  and2_0  AND2x2  lo
  and2_1  AND2x2  lo
  nand3   NAND3x1 lo
  aoi22   AOI22x1 lo
  xor2    XOR2x1  lo
  tielo   TIELOx1 -
  flop    SDFHx1  lo
  tiehi   TIEHIx1 -
  hold    HB1xp67 hi
  nor2_0  NOR2x1  hi
  nor2_1  NOR2x1  hi
  or2_0   OR2x2   hi
  or2_1   OR2x2   hi
  nor3    NOR3x1  hi
  or3     OR3x1   hi
  oai22   OAI22x1 hi
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 940 "Spare modules: no master ${name}_ASAP7_75t_R"
  }
  return $master
}

set ::module_width 0
foreach {kind name tie} $::spare_cells {
  incr ::module_width [[spare_master $name] getWidth]
}

# ROW OCCUPANCY
# Every placed cell, macro and hard blockage counts as taken. Single-row cells are kept by the row's bottom
# edge, taller shapes in one list that every row looks through.
set ::row_spans [dict create]
set ::tall_boxes {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] <= $row_height} {
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  } else {
    lappend ::tall_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::tall_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc taken_spans {row} {
  set box [$row getBBox]
  set spans {}
  if {[dict exists $::row_spans [$box yMin]]} {
    set spans [dict get $::row_spans [$box yMin]]
  }
  foreach tall $::tall_boxes {
    lassign $tall x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    lappend spans [list $x0 $x1]
  }
  return [lsort -integer -index 0 $spans]
}

# The free site nearest to x in a row where the whole module fits, or "" if none lies within reach
proc free_site {row x reach width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set best ""
  set gaps {}
  set start [$box xMin]
  foreach span [taken_spans $row] {
    lassign $span left right
    if {$left > $start} {
      lappend gaps [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < [$box xMax]} {
    lappend gaps [list $start [$box xMax]]
  }
  foreach gap $gaps {
    lassign $gap left right
    set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
    set last [expr {$right - $width}]
    if {$last < $left} continue
    set wanted [expr {$x - $width / 2}]
    set place [expr {min(max($wanted, $left), $last)}]
    set place [expr {$origin + (($place - $origin) / $site) * $site}]
    if {$place < $left} {
      set place [expr {$place + $site}]
    }
    if {$place > $last} continue
    set distance [expr {abs($place + $width / 2 - $x)}]
    if {$distance > $reach} continue
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $place $distance]
    }
  }
  return $best
}

proc clock_net {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 941 "Spare modules: no clock port $clock"
  }
  return [$bterm getNet]
}

proc tie_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# MODULE
# The row nearest y with a free stretch within reach of x takes the module, cells west to east
proc place_module {index x y clock reach} {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > $reach} continue
    set site [free_site $row $x $reach $::module_width]
    if {$site eq ""} continue
    set cost [expr {$dy + [lindex $site 1]}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $row [lindex $site 0] $cost]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best row left
  set orient [$row getOrient]
  set bottom [[$row getBBox] yMin]
  dict lappend ::row_spans $bottom [list $left [expr {$left + $::module_width}]]

  set prefix [format "spare_m%02d_%s" $index $clock]
  set nets [dict create lo [tie_net ${prefix}_lo] hi [tie_net ${prefix}_hi]]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set x_cell $left
  foreach {kind name tie} $::spare_cells {
    set master [spare_master $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x_cell $bottom
    $inst setPlacementStatus FIRM
    incr x_cell [$master getWidth]
    if {$kind eq "tielo" || $kind eq "tiehi"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect [dict get $nets [string range $kind 3 end]]
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect [clock_net $clock] }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect [dict get $nets $tie] }
      }
    }
  }
  return 1
}

# SITES
# A partition's grid starts half a pitch in from the core's corner. A point with no free stretch in reach,
# under an SRAM, has no module.
set sites {}
if {[info exists ::env(SPARE_SITES)]} {
  source $::env(SPARE_SITES)
  set sites $::spare_sites
} else {
  set pitch [expr {$::env(SPARE_PITCH) * $micron}]
  set core [$block getCoreArea]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      lappend sites [expr {double($x) / $micron}] [expr {double($y) / $micron}] clk
    }
  }
}

set reach [expr {round($::env(SPARE_REACH) * $micron)}]
set placed 0
set missed 0
foreach {x y clock} $sites {
  if {[place_module $placed [expr {round($x * $micron)}] [expr {round($y * $micron)}] $clock $reach]} {
    incr placed
  } else {
    incr missed
  }
}

# Repair leaves the modules' gates and ties alone. The flops stay free, since the stitcher and the tree
# builder connect their scan input and clock.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
utl::info FLW 942 "Spare modules: $placed placed, $missed sites with no room"
