# TIMING AS SIGN-OFF TIMES IT
# The round and its reports time the layout in sign-off's main mode, from a fresh extraction with the
# platform's rules, read back as SPEF: the layout tool times an extraction only once it is read back.
# The layout tool's own extractor reads about 9% more capacitance than sign-off's from the same rules,
# which put the round's slacks up to 13 ps below sign-off's at 940 ps. The layout is therefore extracted
# by the open extractor from a DEF with the platform's cut resistances, as sign-off extracts it, and the
# SPEF is read back.
proc eco_extract {spef} {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec $::env(VIEWER) -no_splash -no_init -threads 1 -exit $::env(EXTRACT_SCRIPT) >@ stdout 2>@ stderr
  file delete $::env(EXTRACT_DEF)
  read_spef $spef
}

# Constraints of the functional mode at the ECO period, with propagated clocks and on-chip variation.
# The port budgets count from the mean clock arrival that the SDC reads on the wires loaded when it is
# read, so the SPEF is read before and again after it, as sign-off does. A gate's inputs that carry one
# signal are timed one by one, as in sign-off's timer (the layout tool's setting in LAYOUT_TIMING).
proc eco_constraints {spef} {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(LAYOUT_TIMING)
  read_sdc $::env(PROJECT_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}

# Worst slacks and every endpoint's slack, one line an endpoint and check:
# slack, max or min, role, port or not, slack in ns, endpoint, startpoint
proc eco_endpoints {file} {
  set out [open $file w]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set startpoint [sta::get_full_name [get_property $end startpoint]]
      puts $out [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
        [format %.6f [expr {[$end slack] * 1e9}]] [sta::get_full_name [$end pin]] $startpoint] \t]
    }
    puts $out [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
  }
  close $out
}

proc eco_report {file} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  eco_endpoints $file
}
