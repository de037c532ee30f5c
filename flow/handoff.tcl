source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)

# LIBRARIES
# One session a corner for the timing views, because with several corners loaded the fast view takes the
# slow corner's clock-to-output. The SRAMs have a typical view only, which every corner reads.
set cell_libs {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env([dict get $cell_libs $corner]) $::env(HANDOFF_MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)

# SDC FOR ONE MODE
# The project SDC measures the mean clock arrival of the routed tree for its port delays; the timer writes
# the result out as plain constraints with a reference pin, so the file sources no other script
if {[info exists ::env(HANDOFF_MODE)]} {
  foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
  }
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  set sdc $out/${design}_$::env(HANDOFF_MODE).sdc
  write_sdc $sdc

  # The timer names the slow corner's library in every set_driving_cell, which a session of another corner
  # has not read; without the name each session finds the driver in its own libraries
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -- {(set_driving_cell) -library \S+} $text {\1} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  exit
}

# PARASITICS
# The open extractor's SPEF of this layout, which agrees with sign-off's; one rule set serves every corner
file copy -force $::env(HANDOFF_SPEF) $out/${design}_$corners.spef
read_spef $out/${design}_$corners.spef

# TIMING VIEW
# Written without the ports' driving cell, which would count into every arc, and in the flow's mode with
# the test controls free, so that the one view serves both modes
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
write_timing_model -corner $corners -library_name ${design}_$corners $out/${design}_$corners.lib

# ABSTRACT AND NETLIST
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
}
