include = ["signoff/prach_top.limits.toml", "signoff/prach_top.design.toml"]
design = "design.json"

[vars]
layout = "build/flow/prach_top/results/asap7/prach_top/base"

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

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]

# HARDENED PARTITIONS
# Their abstracts as the top's layout read them, and their timing views from sign-off's parasitics
[[macro]]
name = "prach_slice"
lef = "build/flow/prach_slice/views/prach_slice.lef"
gds = "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.gds"
lib = { slow = "build/flow/prach_slice/views-980/prach_slice_slow.lib", typical = "build/flow/prach_slice/views-980/prach_slice_typical.lib", fast = "build/flow/prach_slice/views-980/prach_slice_fast.lib" }

[[macro]]
name = "prach_combiner"
lef = "build/flow/prach_combiner/views/prach_combiner.lef"
gds = "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.gds"
lib = { slow = "build/flow/prach_combiner/views-980/prach_combiner_slow.lib", typical = "build/flow/prach_combiner/views-980/prach_combiner_typical.lib", fast = "build/flow/prach_combiner/views-980/prach_combiner_fast.lib" }

# FAULTS IN THE PROJECT'S OWN CHECKS
[[fault]]
name = "hreadyout_unreset"
build = "python3 tests/faults/unreset_hreadyout.py"
command = "make --no-print-directory xcheck"
says = "XCHECK FAIL on the RTL"
needs = ["build/flow/prach_top/synth/prach_top.v"]

# The patch loses its masks of the status event bits, so the reset bench must fail on the patched RTL
[[fault]]
name = "status_events_unmasked"
build = "python3 tests/faults/unmask_status_events.py"
command = "make --no-print-directory reset-bench"
says = "RESET BENCH FAIL"

# The patch keeps every mask but the pass-done one, which only test=pass_done shows to be needed
[[fault]]
name = "pass_done_unmasked"
build = "python3 tests/faults/unmask_pass_done.py"
command = "make --no-print-directory reset-bench"
says = "RESET BENCH FAIL: 1 of"

# One clock gate closes a cycle before its drain ends, so the gate checks must fail
[[fault]]
name = "gate_drain_cut"
build = "python3 tests/faults/cut_gate_drain.py"
command = "make --no-print-directory gate-check GATE_CHECK_RUNS=workload"
says = "tone registers change behind a closed gate"

# The own checks below read each level's sign-off results as make keeps them in build/signoff-results/: the
# partitions' from their whole runs, the top's from its run of parasitics, power and ir that comes before
# this whole run (flow/flow.mk)
[[fault]]
name = "slice_parasitics_empty"
build = "python3 tests/faults/empty_slice_parasitics.py"
command = "make --no-print-directory flat-timing"
says = "FLAT TIMING FAIL: empty input: build/signoff-results/prach_slice/parasitics/SS.spef"
needs = ["build/signoff-results/prach_top/layout/final.v", "build/signoff-results/prach_top/parasitics/SS.spef",
         "build/signoff-results/prach_top/parasitics/FF.spef", "build/signoff-results/prach_top/report.json",
         "build/signoff-results/prach_slice/layout/final.v", "build/signoff-results/prach_slice/parasitics/SS.spef",
         "build/signoff-results/prach_slice/parasitics/FF.spef", "build/signoff-results/prach_combiner/layout/final.v",
         "build/signoff-results/prach_combiner/parasitics/SS.spef", "build/signoff-results/prach_combiner/parasitics/FF.spef"]

# A net inside the combiner that carries a timed path loses its parasitics, while every file is whole
[[fault]]
name = "combiner_net_unannotated"
build = "python3 tests/faults/unannotated_timed_net.py"
command = "make --no-print-directory flat-timing"
says = "unannotated drivers carry timed paths"
needs = ["build/signoff-results/prach_top/layout/final.v", "build/signoff-results/prach_top/parasitics/SS.spef",
         "build/signoff-results/prach_top/parasitics/FF.spef", "build/signoff-results/prach_top/report.json",
         "build/signoff-results/prach_slice/layout/final.v", "build/signoff-results/prach_slice/parasitics/SS.spef",
         "build/signoff-results/prach_slice/parasitics/FF.spef", "build/signoff-results/prach_combiner/layout/final.v",
         "build/signoff-results/prach_combiner/parasitics/SS.spef", "build/signoff-results/prach_combiner/parasitics/FF.spef"]

[[fault]]
name = "top_drop_high"
build = "python3 tests/faults/lower_top_voltage.py"
command = "make --no-print-directory check-levels"
says = "FAIL ir sum VDD"
needs = ["build/signoff-results/prach_top/ir/VDD.voltage.csv", "build/signoff-results/prach_top/ir/VSS.voltage.csv",
         "build/flow/prach_top/results/asap7/prach_top/base/6_final.def",
         "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.def",
         "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.def",
         "build/signoff-results/prach_slice/ir/VDD.voltage.csv", "build/signoff-results/prach_slice/ir/VSS.voltage.csv",
         "build/signoff-results/prach_combiner/ir/VDD.voltage.csv", "build/signoff-results/prach_combiner/ir/VSS.voltage.csv"]

[[fault]]
name = "bump_grid_shifted"
build = "python3 tests/faults/shift_bump_grid.py"
command = "make --no-print-directory check-levels"
says = "FAIL B1 bumps: VDD and VSS bumps stand 20.0 um apart in x"
needs = ["build/signoff-results/prach_top/ir/VDD.voltage.csv", "build/signoff-results/prach_top/ir/VSS.voltage.csv",
         "build/flow/prach_top/results/asap7/prach_top/base/6_final.def",
         "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.def",
         "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.def",
         "build/signoff-results/prach_slice/ir/VDD.voltage.csv", "build/signoff-results/prach_slice/ir/VSS.voltage.csv",
         "build/signoff-results/prach_combiner/ir/VDD.voltage.csv", "build/signoff-results/prach_combiner/ir/VSS.voltage.csv"]

# POWER
# Release 3.0 target: sign-off's power of the whole block under the workload run at FF, 10% below release 2.0's 160.0 mW (the plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 144.0
