set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set activity $run/activity/activity.tcl
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
    set activity $::env(POWER_ACTIVITY)
}
set groups $run/power/clocks.log
if {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS) ne ""} {
    set groups $::env(POWER_GROUPS)
}

# LIBRARIES
# The FF cells and the macro views are those that the power check read, so the list is taken from its script.
set script [open $run/power/power.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
    puts "POWER SPLIT FAIL: no library list in $run/power/power.tcl"
    exit 1
}
suppress_message STA 1212
set macros {}
foreach library $libraries {
    read_liberty $library
    if {[regexp {/macro[0-9]+\.lib$} $library]} {
        set file [open $library]
        regexp {library\s*\(\s*"?([^")]+)"?\s*\)} [read $file] -> macro
        close $file
        lappend macros $macro
    }
}

# LAYOUT AND PARASITICS
read_db $run/layout/final.odb
set spef $run/parasitics/FF.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# PORTS AND ACTIVITY
set_cmd_units -time ns -capacitance pF -resistance kOhm
set here [pwd]
cd $run/power
source ports.sdc
cd $here
namespace eval ::so {}
source $activity

# GROUPS
# Sign-off's own grouping of the same layout: clock-tree cells drive a clock, registers are all_registers.
array set group {}
set file [open $groups]
while {[gets $file line] >= 0} {
    if {[regexp {^GROUP (clock|sequential) (.*)$} $line -> kind name]} {
        if {![info exists group($name)] || $kind eq "clock"} {
            set group($name) $kind
        }
    }
}
close $file
if {[array size group] == 0} {
    puts "POWER SPLIT FAIL: no GROUP lines in $groups"
    exit 1
}

# FIRST PASS
set scene [sta::cmd_scene]
set rows {}
set registers {}
set unset 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set kind other
    if {[info exists group($name)]} {
        set kind $group($name)
    }
    if {[$inst liberty_cell] eq "NULL"} {
        set kind none
    } elseif {$cell in $macros} {
        set kind macro
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    dict set rows $name [list $cell $kind $internal $switching $leakage]
    if {$kind eq "sequential"} {
        lappend registers $inst
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || $kind eq "none"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unset
        }
    }
}
puts "POWER SPLIT pins without activity: $unset"

# CLOCK-ONLY PASS
# Every register pin but the clock is held still, keeping its duty so that state-dependent tables still
# pick the same branch. Only the registers' internal power is read from this pass.
# Reading an activity after a change propagates them all again, so every pin is read before any is set.
set held {}
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}
set clocked {}
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set clocked $name [lindex [sta::instance_power $inst $scene] 0]
}

# TABLE
set table [open $out w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\tclock_only_internal_w"
dict for {name row} $rows {
    set clock_only 0.0
    if {[dict exists $clocked $name]} {
        set clock_only [dict get $clocked $name]
    }
    puts $table [join [list $name {*}$row $clock_only] \t]
}
close $table
puts "POWER SPLIT instances [dict size $rows] registers [llength $registers]"
