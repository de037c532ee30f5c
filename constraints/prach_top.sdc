# MODE
# The flow runs without SIGNOFF_MODE and leaves scan_en and test_mode free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  # The base clock; the timing ECO of the next stepping times the same design at CLK_PERIOD_PS = 940
  set clk_period 980
  if {[info exists ::env(CLK_PERIOD_PS)]} { set clk_period $::env(CLK_PERIOD_PS) }
  set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
# Functional mode holds the test controls low, shift mode high
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Hold margin of the clk inputs in the flow
# The flow's estimate of the port stages' clocks ran 13 ps early against sign-off's, and the flat timing
# counts the port budgets from a register of the whole design, 3.6 ps earlier than the top's own. The flow
# therefore repairs hold from these inputs 10 ps further (release run release50c).
set input_hold_margin 0
if {$mode eq "flow"} { set input_hold_margin 10 }

# spectrum ports, 40% of the period outside
set spectrum_in [get_ports fft* -filter "direction == input"]
set spectrum_out [get_ports fft* -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $spectrum_in
set_input_delay {*}$core -min [expr {-$input_hold_margin}] $spectrum_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $spectrum_out
set_output_delay {*}$core -min 0 $spectrum_out

# report port, 45% of the period outside
set report_in [get_ports rpt_* -filter "direction == input"]
set report_out [get_ports rpt_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] $report_in
set_input_delay {*}$core -min [expr {-$input_hold_margin}] $report_in
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] $report_out
set_output_delay {*}$core -min 0 $report_out

# core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, whose recovery check it
# meets within one period from the port; hold is not checked against an asynchronous release. Its delay
# counts from the clock's edge, not from the tree's mean arrival, so that the bound holds from the port.
# Each synchronizer's asynchronous clear reaches only its falling-edge stage, within 0.35 of a period, so
# that a fall at least 0.9 of a period before a rising edge closes the ports at that edge. That path runs
# through the clear arc of the synchronizer's second stage, which the timer traces only when told to; the
# setting adds paths and removes none.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set fall_stages {}
foreach cell [all_registers -cells -clock [get_clocks clk]] {
  if {[string match *u_reset_sync.fall_stage* [get_full_name $cell]]} {
    lappend fall_stages $cell
  }
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $fall_stages [expr {0.35 * $clk_period}]

# HCLK PORTS
set fabric [at_mean_arrival hclk]

# AHB-Lite, 50% of the fabric period outside; hresetn is a synchronous input on hclk
set ahb_in [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max [expr {0.50 * $hclk_period}] $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max [expr {0.50 * $hclk_period}] $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# CROSSINGS
# hclk and clk are asynchronous, and their only paths run into registers of the configuration crossing:
# the first stages of its two-flop synchronizers, and the shadow set and status word, which are copied
# only once a synchronized handshake shows them stable. Each such path is bounded to one clk period, so
# that a copy never takes bits of two transfers; hold has no meaning between unrelated clocks.
proc crossing_registers {clock} {
  set found {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if {[string match u_config_cdc.* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set into_clk [crossing_registers clk]
set into_hclk [crossing_registers hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $into_clk $clk_period
set_false_path -hold -from [get_clocks hclk] -to $into_clk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $into_hclk $clk_period
set_false_path -hold -from [get_clocks clk] -to $into_hclk

# TEST
# The last scan chain holds the hclk flops, every other chain clk flops
set chains [llength [get_ports scan_in*]]
set fabric_chain [expr {$chains - 1}]
set core_test [get_ports {scan_en test_mode}]
for {set index 0} {$index < $fabric_chain} {incr index} {
  lappend core_test [get_ports scan_in\[$index\]] [get_ports scan_out\[$index\]]
}
set fabric_test [get_ports [list scan_in\[$fabric_chain\] scan_out\[$fabric_chain\]]]
foreach {clock ports period} [list $core $core_test $clk_period $fabric $fabric_test $hclk_period] {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set_input_delay {*}$clock -max [expr {0.40 * $period}] $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max [expr {0.40 * $period}] $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# The scan inputs take a hold margin of 40 ps in the flow, which only shift paths of 10 ns can pay. The flat
# timing read up to 35 ps less hold than the flow from scan_in into slice 3's chain, the top adding no
# delay there (trials E3c and E3d, with 0 and 10 ps of margin: -6.9 and -9.6 ps at FF).
set scan_hold_margin 0
if {$mode eq "flow"} { set scan_hold_margin 40 }
set core_scan_in {}
for {set index 0} {$index < $fabric_chain} {incr index} {
  lappend core_scan_in [get_ports scan_in\[$index\]]
}
set_input_delay {*}$core -min [expr {-$scan_hold_margin}] $core_scan_in
set_input_delay {*}$fabric -min [expr {-$scan_hold_margin}] [get_ports scan_in\[$fabric_chain\]]

# Functional mode never captures a scan input, since scan_en is low, and every chain's output gate holds
# its scan output low; the partitions' timing views can't show that constant, so their chains are cut here
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# The flow leaves scan_en and test_mode free; they are constant in functional mode and shift at 10 ns
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
