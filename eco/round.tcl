source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_START)

# SLVT MASTERS
# The base uses RVT and LVT cells alone, so its database lacks the SLVT masters that the swaps may take.
# The Liberty is read after the design, because the layout tool bars every Liberty cell that has no master
# at the moment the design is read.
if {[[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] timing.tcl]

# FROZEN CELLS AND NETS
# The clock tree stays as built: its nets and buffers are not touched, and registers keep their places
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# TIMING ON SIGN-OFF'S EXTRACTION AT THE ECO PERIOD
remove_fillers
global_route -start_incremental
set spef $::env(RESULTS_DIR)/5_eco_start.spef
eco_extract $spef
eco_constraints $spef
eco_report $::env(REPORTS_DIR)/eco_start_slow.tsv

# ALLOWED MASTERS
# A round may take the masters of its own threshold step alone (ECO_THRESHOLDS), less the flow's
# don't-use list
set_dont_use $::env(DONT_USE_CELLS)
set suffixes {RVT R LVT L SLVT SL}
foreach {threshold suffix} $suffixes {
  if {$threshold ni $::env(ECO_THRESHOLDS)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_$suffix]
  }
}
foreach {threshold suffix} $suffixes {
  set cells [get_lib_cells *_ASAP7_75t_$suffix]
  set allowed [lsort [lmap cell $cells {
    if {[get_property $cell dont_use]} continue
    get_name $cell
  }]]
  set line "ECO round: $threshold [llength $allowed] of [llength $cells] masters allowed"
  if {[llength $allowed] > 0} {
    append line ": [join $allowed { }]"
  }
  utl::info FLW 952 $line
}

# REPAIR
# Threshold swaps, sizes and buffers only, on the failing paths alone. The last pass of setup repair may
# change the clock tree, so it is left out. A round of threshold swaps keeps every cell's footprint, so
# that no cell moves and no wire changes.
set setup_margin $::env(ECO_SETUP_MARGIN)
set moves $::env(ECO_MOVES)
set options [list -sequence $moves -few_cells -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_size_down -setup_margin $setup_margin -verbose]
if {$moves eq "vt_swap"} {
  lappend options -match_cell_footprint
}
repair_timing -setup {*}$options

# Hold is repaired only where a round asks for it, by a margin, with the fast corner loaded in place
# of the slow one
if {$::env(ECO_HOLD_MARGIN) ne "none"} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
}

# LEGALIZATION
# Only new and resized cells may move: every other cell is locked while the placer legalizes
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
utl::info FLW 950 "ECO round: $changed new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING OF THE CHANGED NETS
# Nets on a cell that is new, moved or resized to another footprint lose their wires and are routed again.
# A threshold swap keeps the footprint and pins, so its wires stay.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $start $name]} {
    set before [dict get $start $name]
    regsub {_(R|L|SL)$} [lindex $before 0] {} footprint_before
    regsub {_(R|L|SL)$} $master {} footprint_now
    if {$footprint_before eq $footprint_now && [lrange $before 1 end] eq [lrange $now 1 end]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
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
utl::info FLW 951 "ECO round: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER THE ROUND
# The clock tree is untouched, so the port budgets that the SDC took from the first extraction still hold
eco_extract $::env(RESULTS_DIR)/5_eco_end.spef
eco_report $::env(REPORTS_DIR)/eco_end_slow.tsv
