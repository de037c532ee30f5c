include = ["signoff/prach_top.limits.toml", "signoff/prach_top.design.toml", "$eco/frozen.toml"]
design = "build/eco/designs/prach_top.json"

# The ECO's folder of this level, and the layout that it signs off
[vars]
eco = "build/eco/prach_top"
layout = "build/eco/prach_top/final"

# The revision's own target: the included limit holds the clock to the base's 0.98 ns, so this goal holds
# the revision to 940 ps (the customer's requirements, targets: main clock)
[[goal]]
figure = "period_ns"
max = 0.94

[files]
synth = "build/flow/prach_top/synth/prach_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RESET PULSE BENCH
# Short rst_n and hresetn pulses through the alignment window and in traffic (release 1.2's fault R1 of the
# design review), at every phase of the status loop with the status checker bound to the crossing, rst_n
# falling at every phase of the clock, and rst_n inside back-to-back STATUS and CORE_STATUS reads, which must
# show the reset within a set number of hclk edges. CORE_STATUS reads from the first hclk cycle after an
# hresetn pulse must show the core's word unchanged. All runs go on the RTL and, in the gate runs, on its
# netlists.
[[extra_bench]]
top = "prach_reset_tb"
files = ["tb/prach_tb_ahb_master.sv", "tb/prach_tb_report_sink.sv", "tb/prach_reset_source.sv", "tb/prach_reset_tb.sv",
  "checks/status_checks.sv"]
plusargs = ["+test=align_0", "+test=align_1", "+test=align_2", "+test=align_3", "+test=align_4", "+test=skew_0",
  "+test=skew_1", "+test=skew_2", "+test=skew_3", "+test=skew_4", "+test=hresetn", "+test=traffic_levels",
  "+test=traffic_dump", "+test=pass_done", "+test=status_hresetn", "+test=status_rst_n_0", "+test=status_rst_n_1",
  "+test=status_rst_pair", "+test=close_phase", "+test=status_close", "+test=status_after_hresetn"]
timescale = "1ns/1ps"

# OVERLAP BENCH
# Occasions that start while the previous one is still paired (review finding P4), an idle stretch with
# the configuration committed, a stream held back while the other ports wait, and a reset during idle. The
# idle hold probe holds the sequencer's idle hold high through idle_after's idle window (plan, Power).
[[extra_bench]]
top = "prach_overlap_tb"
files = ["tb/prach_tb_ahb_master.sv", "tb/prach_tb_fft_source.sv", "tb/prach_tb_report_sink.sv", "tb/prach_overlap_tb.sv",
  "tb/prach_idle_hold_probe.sv"]
plusargs = ["+test=overlap", "+test=overlap_zones", "+test=idle_after", "+test=hold_loaded", "+test=reset_idle"]
timescale = "1ns/1ps"

# STREAM BENCH
# Streams cut short on every port and on one port, whole occasions lost on one or two ports and two of
# them on every port, excess streams on one or three ports and streams of another occasion number, with
# the block back in step by the first or second whole occasion after the error as the interface's
# recovery rule gives
[[extra_bench]]
top = "prach_stream_tb"
files = ["tb/prach_tb_ahb_master.sv", "tb/prach_tb_fft_source.sv", "tb/prach_tb_report_sink.sv", "tb/prach_stream_tb.sv"]
plusargs = ["+test=all_stream1", "+test=all_stream2", "+test=all_stream3", "+test=port1_stream0", "+test=port1_stream1",
  "+test=port1_stream2", "+test=port1_stream3", "+test=port0_stream1", "+test=port2_excess1", "+test=port1_lost",
  "+test=ports23_lost", "+test=ports03_lost", "+test=ports013_excess3", "+test=port1_ahead2", "+test=port0_ahead0",
  "+test=port3_behind2", "+test=all_lost_two", "+test=all_short_two", "+test=port1_two_ahead1",
  "+test=port1_two_ahead2", "+test=port1_two_ahead3"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/prach_top.sdc"]
vars = { CLK_PERIOD_PS = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]

# HARDENED PARTITIONS
# Their last ECO rounds, by the views written from those layouts at 940 ps, judged by the partitions' own
# 940 ps runs as make keeps their reports
[[macro]]
name = "prach_slice"
lef = "build/flow/prach_slice/views-940/prach_slice.lef"
report = "build/signoff-results/prach_slice-940/report.json"
gds = "build/eco/prach_slice/final/6_final.gds"
lib = { slow = "build/flow/prach_slice/views-940/prach_slice_slow.lib", typical = "build/flow/prach_slice/views-940/prach_slice_typical.lib", fast = "build/flow/prach_slice/views-940/prach_slice_fast.lib" }

[[macro]]
name = "prach_combiner"
lef = "build/flow/prach_combiner/views-940/prach_combiner.lef"
report = "build/signoff-results/prach_combiner-940/report.json"
gds = "build/eco/prach_combiner/final/6_final.gds"
lib = { slow = "build/flow/prach_combiner/views-940/prach_combiner_slow.lib", typical = "build/flow/prach_combiner/views-940/prach_combiner_typical.lib", fast = "build/flow/prach_combiner/views-940/prach_combiner_fast.lib" }

# POWER
# Release 3.0 target: sign-off's power of the whole block under the workload run at FF, 10% below release 2.0's 164.3 mW (the plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 147.9
