# MODE
# The flow runs without SIGNOFF_MODE and leaves scan_en and test_mode free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  # The base clock; the timing ECO of the next stepping times the same design at CLK_PERIOD_PS = 940
  set clk_period 980
  if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) }
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% each way
set srams [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# CASE ANALYSIS
# Functional mode holds the test controls low, shift mode high
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
# The block's timing views are written without the driver, which the top times as its own cells
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Each port is registered here and again in the top's channel stage, and the top's side takes 70% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max [expr {0.70 * $clk_period}]

proc port_budget {pattern} {
  global outside outside_max
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $outside_max $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $outside_max $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# gather links from the four slices
port_budget gather0_*
port_budget gather1_*
port_budget gather2_*
port_budget gather3_*

# sequencer and root configuration
port_budget seq_*
port_budget cfg_*

# report link
port_budget rpt_*

# reset
port_budget rst_n

# TEST
port_budget {scan_en test_mode scan_in* scan_out*}

# Functional mode never captures a scan input, since scan_en is low
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
}

# The flow leaves scan_en and test_mode free; they are constant in functional mode and shift at 10 ns
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
