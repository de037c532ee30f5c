proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread a group of ports in bit order, evenly over a stretch of one edge given as fractions of that edge.
# North and south pins stand on M5 tracks, east and west pins on M4 tracks.
proc pin_group {patterns edge from to} {
  set names [ports_matching $patterns]
  if {![llength $names]} {
    utl::error FLW 901 "No port matches $patterns"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set width [expr {[$die dx] / $micron}]
  set height [expr {[$die dy] / $micron}]
  set track_offset 0.012
  set track_pitch 0.048
  if {$edge in {bottom top}} {
    set layer M5
    set size {0.024 0.192}
    set length $width
  } else {
    set layer M4
    set size {0.192 0.024}
    set length $height
  }
  set start [expr {$from * $length}]
  set step [expr {($to - $from) * $length / [llength $names]}]
  if {$step < 2 * $track_pitch} {
    utl::error FLW 902 "[llength $names] ports of $patterns don't fit between $from and $to of the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      bottom { set location [list $along 0] }
      top { set location [list $along $height] }
      left { set location [list 0 $along] }
      right { set location [list $width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $names
}
