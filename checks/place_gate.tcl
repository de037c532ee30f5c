# Run as: openroad -exit checks/place_gate.tcl, with LEVEL, PLACED_DEF, SDC and LIBS set in the environment
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
set ::env(SIGNOFF_MODE) func
set sdc_log [file join $::env(GATE_DIR) sdc.log]
log_begin $sdc_log
read_sdc $::env(SDC)
log_end
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|matches nothing|no objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
set check_log [file join $::env(GATE_DIR) check_setup.log]
log_begin $check_log
check_setup -unconstrained_endpoints -verbose
log_end
set handle [open $check_log]
set check_text [string trim [read $handle]]
close $handle
foreach line [split $check_text "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "unconstrained: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED PLACED}} {
    lappend failures "macro [$inst getName] is $status"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more unconnected supply pins"
}

# VERDICT
puts "placement gate $level: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 30] {
    puts "FAIL $failure"
  }
  puts "PLACEMENT GATE FAIL $level: [llength $failures] findings"
  exit 1
}
puts "PLACEMENT GATE PASS $level"
