source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

# START STATE
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "functional ECO: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 961 "functional ECO: [$inst getName] drives no net"
}

# Place a new cell on the cell it joins; the legalizer then moves it to the nearest free site
proc add_cell {name master_name inst_near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "functional ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[$inst_near getLocation]
  $inst setPlacementStatus PLACED
  set region [$inst_near getRegion]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set changes [dict create added {} rewired {} nets_added {}]
set touched [dict create]

# SETTLED FLAGS
# The port gate's settle count has ended when its three bits are all ones. Its flops drive QN, so the
# flag and its complement are a NOR and an OR of those outputs.
set count_nets {}
foreach bit {0 1 2} {
  set flop [find_inst "u_port_gate.settle_count\[$bit\]\$_SDFFE_PP0P_"]
  set net [[$flop findITerm QN] getNet]
  lappend count_nets $net
  dict set touched [$net getName] $net
}
set count_flop [find_inst "u_port_gate.settle_count\[2\]\$_SDFFE_PP0P_"]

set settled_gate_net [add_net eco12_ports_settled_gate]
set settled_n_net [add_net eco12_ports_settled_n]
foreach {gate master net} [list eco12_settled NOR3x1_ASAP7_75t_R $settled_gate_net eco12_settled_n OR3x2_ASAP7_75t_R $settled_n_net] {
  set inst [add_cell $gate $master $count_flop]
  foreach pin {A B C} net_in $count_nets {
    [$inst findITerm $pin] connect $net_in
  }
  [$inst findITerm Y] connect $net
  dict lappend changes added $gate
  dict lappend changes nets_added [$net getName]
}

# The true flag runs 140 um to the hold bits of slices 2 and 3, beyond the slew limit of a NOR3 at SS
set settled_net [add_net eco12_ports_settled]
set inst [add_cell eco12_settled_buffer BUFx4_ASAP7_75t_R $count_flop]
[$inst findITerm A] connect $settled_gate_net
[$inst findITerm Y] connect $settled_net
dict lappend changes added eco12_settled_buffer
dict lappend changes nets_added eco12_ports_settled

# STATUS MASKS
# Each event bit of a status stage (hold, pass done, short and long error) reaches one logic pin of the
# sequencer through the repair buffers and inverters behind its flop, beside the scan path. That pin takes
# the bit ANDed with the settled flag: an AND on a true copy, an OR with the complement on an inverted one.
proc is_buffer {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]
}
proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

set fields {10 hold 2 pass_done 1 error_short 0 error_long}
set masks 0
foreach slice {0 1 2 3} {
  foreach {bit field} $fields {
    set flop [find_inst "u_status_stage$slice.data_out\[$bit\]\$_DFF_P_"]
    # walk from QN, which carries the complement, through buffers and inverters
    set queue [list [list [[$flop findITerm QN] getNet] 1 $flop]]
    set leaves {}
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net inverted driver
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$inst eq $driver || $pin eq "SI" || $pin eq "SE"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[is_buffer $master]} {
          lappend queue [list [output_net $inst] [expr {$inverted ^ [is_inverter $master]}] $inst]
        } else {
          lappend leaves [list $iterm $net $inverted]
        }
      }
    }
    if {[llength $leaves] != 1} {
      utl::error FLW 963 "functional ECO: status bit $slice.$field reaches [llength $leaves] logic pins, not one"
    }
    lassign [lindex $leaves 0] leaf leaf_net inverted
    set leaf_inst [$leaf getInst]
    set leaf_pin [[$leaf getMTerm] getName]
    set name eco12_mask_${slice}_$field
    set masked [add_net eco12_masked_${slice}_$field]
    if {$inverted} {
      set inst [add_cell $name OR2x2_ASAP7_75t_R $leaf_inst]
      [$inst findITerm B] connect $settled_n_net
    } else {
      set inst [add_cell $name AND2x2_ASAP7_75t_R $leaf_inst]
      [$inst findITerm B] connect $settled_net
    }
    [$inst findITerm A] connect $leaf_net
    [$inst findITerm Y] connect $masked
    $leaf disconnect
    $leaf connect $masked
    dict set touched [$leaf_net getName] $leaf_net
    dict lappend changes added $name
    dict lappend changes nets_added [$masked getName]
    dict lappend changes rewired [dict create inst [$leaf_inst getName] pin $leaf_pin from [$leaf_net getName] \
      to [$masked getName]]
    utl::info FLW 964 "functional ECO: [$leaf_inst getName]/$leaf_pin takes status bit $slice.$field through $name"
    incr masks
  }
}
utl::info FLW 965 "functional ECO: $masks status masks, 2 settled gates and a buffer added"

# LEGALIZATION
# Every cell of the base is locked while the placer finds sites for the new ones
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING OF THE CHANGED NETS
# The new nets and every net that gained or lost a pin are routed again
foreach gate [dict get $changes added] {
  foreach iterm [[$block findInst $gate] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 966 "functional ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# CHANGE LIST
# Read by the netlist comparison, which allows these changes and nothing else
set rewired {}
foreach item [dict get $changes rewired] {
  lappend rewired [format {{"inst": "%s", "pin": "%s", "from": "%s", "to": "%s"}} \
    [dict get $item inst] [dict get $item pin] [dict get $item from] [dict get $item to]]
}
set routed {}
foreach name [lsort [dict keys $touched]] {
  lappend routed "\"$name\""
}
set quote {apply {{items} {
  set out {}
  foreach item $items {
    lappend out "\"$item\""
  }
  return [join $out ", "]
}}}
set file [open $::env(ECO_CHANGES) w]
puts $file "{\"added\": \[[{*}$quote [dict get $changes added]]\],"
puts $file " \"nets_added\": \[[{*}$quote [dict get $changes nets_added]]\],"
puts $file " \"rewired\": \[[join $rewired {, }]\],"
puts $file " \"nets_routed\": \[[join $routed {, }]\]}"
close $file
