source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set ::micron [expr {double([$block getDbUnitsPerMicron])}]
set ::limit $::env(ECO_DISTANCE)

proc fail {message} {
  utl::error FLW 970 "metal-only ECO: $message"
}

# SPARES
# Spare kinds that can take each function, with the pins that carry its inputs in order. A kind with more
# inputs than the function needs holds the rest at the value that leaves the function unchanged.
set ::functions {
  INV   {{inv {A} {}}}
  BUF   {{buf {A} {}}}
  HOLD  {{hold {A} {}}}
  NAND2 {{nand2 {A B} {}}}
  NOR2  {{nor2 {A B} {}}}
  AND2  {{and2 {A B} {}}}
  OR2   {{or2 {A B} {}} {or3 {A B} {C lo}}}
  NAND3 {{nand3 {A B C} {}}}
  NOR3  {{nor3 {A B C} {}}}
  OR3   {{or3 {A B C} {}}}
  AOI22 {{aoi22 {A1 A2 B1 B2} {}}}
  OAI22 {{oai22 {A1 A2 B1 B2} {}}}
  XOR2  {{xor2 {A B} {}}}
}

set ::spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(m[0-9]+)_(clk|hclk)_([a-z0-9]+?)(_[0-9])?$} [$inst getName] -> module clock kind]} continue
  if {$kind in {tielo tiehi flop}} continue
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} continue
  dict set ::spares [$inst getName] [list $inst $module $clock $kind]
}
if {![dict size $::spares]} {
  fail "the layout has no free spare"
}
utl::info FLW 971 "metal-only ECO: [dict size $::spares] free spare gates"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {inst anchors} {
  lassign [centre $inst] x y
  set far 0.0
  foreach anchor $anchors {
    lassign [centre $anchor] ax ay
    set far [expr {max($far, hypot($x - $ax, $y - $ay) / $::micron)}]
  }
  return $far
}

proc module_net {module clock level} {
  set net [[ord::get_db_block] findNet spare_${module}_${clock}_$level]
  if {$net eq "NULL"} {
    fail "no tie net for module $module"
  }
  return $net
}

# CHANGE LIST
set entries {}
set file [open $::env(ECO_LIST)]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  lappend entries $words
}
close $file
set prefix $::env(ECO_PREFIX)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

set ::made_nets [dict create]
set ::made_by [dict create]
proc source_net {reference} {
  if {[string index $reference 0] eq "@"} {
    set name [string range $reference 1 end]
    if {![dict exists $::made_nets $name]} {
      fail "net $name is used before a line makes it"
    }
    return [dict get $::made_nets $name]
  }
  if {![regexp {^(.+)/([^/]+)$} $reference -> inst_name pin]} {
    fail "source $reference is neither INSTANCE/PIN nor @NET"
  }
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$reference has no net"
  }
  return [$iterm getNet]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]
}
proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

# The one logic pin that a source pin reaches through buffers and inverters, beside the scan path
proc leaf_of {reference polarity} {
  regexp {^(.+)/([^/]+)$} $reference -> inst_name pin
  set driver [find_inst $inst_name]
  set queue [list [list [source_net $reference] [expr {$polarity eq "complement"}] $driver]]
  set leaves {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted from
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$inst eq $from || $pin in {SI SE} || ![$iterm isInputSignal]} continue
      set master [[$inst getMaster] getName]
      if {[is_buffer $master] && ![string match spare_* [$inst getName]]} {
        lappend queue [list [output_net $inst] [expr {$inverted ^ [is_inverter $master]}] $inst]
      } else {
        lappend leaves [list $iterm $net $inverted]
      }
    }
  }
  if {[llength $leaves] != 1} {
    fail "$reference reaches [llength $leaves] logic pins, not one"
  }
  return [lindex $leaves 0]
}

# The nearest free spare that can take a function, with its distance to the cells that it joins
proc choose {function anchors} {
  if {![dict exists $::functions $function]} {
    fail "no spare kind takes $function"
  }
  set best ""
  foreach option [dict get $::functions $function] {
    lassign $option kind pins unused
    dict for {name spare} $::spares {
      lassign $spare inst module clock spare_kind
      if {$spare_kind ne $kind} continue
      set far [distance $inst $anchors]
      if {$best eq "" || $far < [lindex $best 1]} {
        set best [list $name $far $option]
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare takes $function"
  }
  return $best
}

# Takes a spare off its ties and wires it: inputs in order, unused inputs at their held value, output
proc wire_spare {name option inputs output} {
  lassign [dict get $::spares $name] inst module clock kind
  lassign $option kind pins unused
  $inst setDoNotTouch 0
  set was [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      dict set ::touched [$tie getName] $tie
      dict set was [[$iterm getMTerm] getName] [$tie getName]
      $iterm disconnect
    }
  }
  set wiring {}
  foreach pin $pins net $inputs {
    lappend wiring $pin $net
  }
  foreach {pin level} $unused {
    set tie [module_net $module $clock $level]
    $tie setDoNotTouch 0
    lappend wiring $pin $tie
  }
  lappend wiring Y $output
  foreach {pin net} $wiring {
    [$inst findITerm $pin] connect $net
    set from [expr {[dict exists $was $pin] ? [dict get $was $pin] : ""}]
    lappend ::rewires [dict create inst $name pin $pin from $from to [$net getName]]
  }
  dict unset ::spares $name
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# MAPPING
# Lines whose gates join base cells are mapped first, the most constrained first; a gate that joins only
# new gates follows the gates that it joins.
set ::touched [dict create]
set ::rewires {}
set changes [dict create used {} rewired {} nets_added {}]
global_route -start_incremental

# The gates' output nets are made first, so that any line can name them
foreach words $entries {
  if {[lindex $words 0] eq "gate"} {
    set net_name [lindex $words 3]
    dict set ::made_nets $net_name [add_net ${prefix}_$net_name]
    dict set ::made_by $net_name [lindex $words 1]
  }
}

set pending {}
foreach words $entries {
  switch [lindex $words 0] {
    gate {
      lassign $words - name function net
      set anchors {}
      foreach input [lrange $words 4 end] {
        set reference [lindex [split $input =] 1]
        if {[string index $reference 0] ne "@"} {
          lappend anchors [find_inst [lindex [split $reference /] 0]]
        }
      }
      lappend pending [list gate $words $anchors]
    }
    insert {
      lassign $words - name reference polarity
      lassign [leaf_of $reference $polarity] leaf leaf_net inverted
      lappend pending [list insert $words [list [$leaf getInst]] $leaf $leaf_net $inverted]
    }
    default {
      fail "unknown line: $words"
    }
  }
}

# A gate whose net no insert or other gate reads, as the polarities found in the layout leave it, is not
# wired
set used_nets [dict create]
set changed 1
while {$changed} {
  set changed 0
  set used_nets [dict create]
  foreach item $pending {
    set words [lindex $item 1]
    if {[lindex $item 0] eq "gate"} {
      foreach input [lrange $words 4 end] {
        dict set used_nets [string range [lindex [split $input =] 1] 1 end] 1
      }
    } else {
      set inverted [lindex $item 5]
      dict set used_nets [string range [lindex $words [expr {$inverted ? 7 : 5}]] 1 end] 1
    }
  }
  set kept {}
  foreach item $pending {
    set words [lindex $item 1]
    if {[lindex $item 0] eq "gate" && ![dict exists $used_nets [lindex $words 3]]} {
      utl::info FLW 974 "metal-only ECO: [lindex $words 1] is not needed, since nothing reads [lindex $words 3]"
      odb::dbNet_destroy [dict get $::made_nets [lindex $words 3]]
      dict unset ::made_nets [lindex $words 3]
      set changed 1
      continue
    }
    lappend kept $item
  }
  set pending $kept
}

set order {}
foreach item $pending {
  set anchors [lindex $item 2]
  if {![llength $anchors]} {
    lappend order [list 1000000 $item]
    continue
  }
  set words [lindex $item 1]
  set function [expr {[lindex $item 0] eq "gate" ? [lindex $words 2] : [lindex $words 4]}]
  set count 0
  dict for {name spare} $::spares {
    foreach option [dict get $::functions $function] {
      if {[lindex $spare 3] eq [lindex $option 0] && [distance [lindex $spare 0] $anchors] <= $::limit} {
        incr count
      }
    }
  }
  lappend order [list $count $item]
}

set mapped [dict create]
foreach entry [lsort -integer -index 0 $order] {
  set item [lindex $entry 1]
  set words [lindex $item 1]
  set anchors [lindex $item 2]
  if {[lindex $item 0] eq "gate"} {
    lassign $words - name function net_name
    if {![llength $anchors]} {
      foreach input [lrange $words 4 end] {
        set reference [lindex [split $input =] 1]
        set producer [dict get $::made_by [string range $reference 1 end]]
        lappend anchors [dict get $mapped $producer]
      }
    }
    lassign [choose $function $anchors] spare far option
    set inputs {}
    foreach input [lrange $words 4 end] {
      set net [source_net [lindex [split $input =] 1]]
      lappend inputs $net
      dict set ::touched [$net getName] $net
    }
    set output [dict get $::made_nets $net_name]
  } else {
    lassign $item - - - leaf leaf_net inverted
    lassign $words - name reference polarity true_function true_other inverted_function inverted_other
    set function [expr {$inverted ? $inverted_function : $true_function}]
    set other [expr {$inverted ? $inverted_other : $true_other}]
    lassign [choose $function $anchors] spare far option
    set inputs [list $leaf_net [source_net $other]]
    set output [add_net ${prefix}_masked_$name]
    set leaf_inst [$leaf getInst]
    set leaf_pin [[$leaf getMTerm] getName]
    $leaf disconnect
    $leaf connect $output
    dict set ::touched [$leaf_net getName] $leaf_net
    dict lappend changes rewired [dict create inst [$leaf_inst getName] pin $leaf_pin from [$leaf_net getName] \
      to [$output getName]]
  }
  if {$far > $::limit} {
    fail [format "%s takes %s at %.1f um, beyond %g um" $name $spare $far $::limit]
  }
  set inst [lindex [dict get $::spares $spare] 0]
  wire_spare $spare $option $inputs $output
  dict set mapped $name $inst
  dict set ::touched [$output getName] $output
  dict lappend changes nets_added [$output getName]
  lassign [centre $inst] x y
  dict lappend changes used [dict create gate $name function $function spare $spare \
    x [format %.3f [expr {$x / $::micron}]] y [format %.3f [expr {$y / $::micron}]] distance [format %.2f $far]]
  utl::info FLW 972 [format "metal-only ECO: %s (%s) takes %s at %.1f um" $name $function $spare $far]
}

# LONG NETS
# Loads of a new net that lie beyond the distance limit from its driver are split into groups, each within
# the limit of one spare buffer that drives it. A spare buffer beside the driver drives the wire out to
# those buffers, since a spare gate's own drive gives too slow a slew over it at SS.
proc use_buffer {name anchors input output} {
  lassign [choose BUF $anchors] spare far option
  if {$far > $::limit} {
    fail [format "%s takes %s at %.1f um, beyond %g um" $name $spare $far $::limit]
  }
  set inst [lindex [dict get $::spares $spare] 0]
  wire_spare $spare $option [list $input] $output
  dict set ::touched [$output getName] $output
  dict set ::touched [$input getName] $input
  lassign [centre $inst] x y
  utl::info FLW 975 [format "metal-only ECO: %s takes %s at %.1f um" $name $spare $far]
  return [dict create gate $name function BUF spare $spare x [format %.3f [expr {$x / $::micron}]] \
    y [format %.3f [expr {$y / $::micron}]] distance [format %.2f $far]]
}

proc move_load {iterm net output} {
  set load [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $output
  set from [$net getName]
  set kept {}
  foreach record $::rewires {
    if {[dict get $record inst] eq [$load getName] && [dict get $record pin] eq $pin} {
      set from [dict get $record from]
    } else {
      lappend kept $record
    }
  }
  set ::rewires [lappend kept [dict create inst [$load getName] pin $pin from $from to [$output getName]]]
}

dict for {net_name net} $::made_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance [$iterm getInst] [list $driver]] > $::limit} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue

  set groups {}
  while {[llength $far]} {
    set seed [lindex $far 0]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance [$iterm getInst] [list [$seed getInst]]] <= $::limit} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set far $rest
  }

  set trunk [add_net ${prefix}_${net_name}_trunk]
  dict lappend changes nets_added [$trunk getName]
  dict lappend changes used [use_buffer ${net_name}_trunk [list $driver] $net $trunk]
  set index 0
  foreach group $groups {
    set output [add_net ${prefix}_${net_name}_repeater_[incr index]]
    foreach iterm $group {
      move_load $iterm $net $output
    }
    dict lappend changes nets_added [$output getName]
    dict lappend changes used [use_buffer ${net_name}_repeater_$index [lmap iterm $group { $iterm getInst }] \
      $trunk $output]
  }
}

# ROUTING OF THE CHANGED NETS
# Every cell stays where it is, fill and decap too; only the changed nets are routed again
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 973 "metal-only ECO: [dict size $::touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# CHANGE LIST
# Spares used, with their places and distances, pins moved and nets routed, for the record and the checks
dict set changes added {}
dict set changes rewired [concat [dict get $changes rewired] $::rewires]
dict set changes nets_routed [lsort [dict keys $::touched]]
proc json_value {value} {
  if {$value eq ""} {
    return null
  }
  if {[string is double -strict $value]} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}
proc json_dict {record} {
  set fields {}
  dict for {key value} $record {
    lappend fields "\"$key\": [json_value $value]"
  }
  return "\{[join $fields {, }]\}"
}
set out [open $::env(ECO_CHANGES) w]
puts $out "\{"
set sections {}
foreach key {rewired} {
  set items [lmap record [dict get $changes $key] { json_dict $record }]
  lappend sections "  \"$key\": \[\n    [join $items ",\n    "]\n  \]"
}
foreach key {added nets_added nets_routed} {
  set items [lmap value [dict get $changes $key] { json_value $value }]
  lappend sections "  \"$key\": \[[join $items {, }]\]"
}
puts $out [join $sections ",\n"]
puts $out "\}"
close $out

set out [open $::env(ECO_USED) w]
set items [lmap record [dict get $changes used] { json_dict $record }]
puts $out "\[\n  [join $items ",\n  "]\n\]"
close $out
