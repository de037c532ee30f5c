include = ["signoff/prach_combiner.limits.toml", "signoff/prach_combiner.design.toml"]
design = "designs/prach_combiner.json"

[files]
synth = "build/flow/prach_combiner/synth/prach_combiner.v"
def = "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.def"
gds = "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_combiner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_combiner.sdc"]

# CASES BENCH
# Cases added after release 2.0, played through the top with every report checked bit-exactly: the root
# peak floor under FRACTION 4, a paired metric that ties across a zone edge, and one that ties with the
# delay after the last zone. The rest of the RTL comes first, as in the design's own bench.
[[extra_bench]]
top = "prach_cases_tb"
files = ["rtl/prach_sram_128x64.sv", "rtl/prach_slice_input.sv", "rtl/prach_spectrum_bank.sv",
  "rtl/prach_lag_window.sv", "rtl/prach_lag_lane.sv", "rtl/prach_lag_store.sv", "rtl/prach_slice_control.sv",
  "rtl/prach_slice.sv", "rtl/prach_sync.sv", "rtl/prach_reset_sync.sv", "rtl/prach_skid_stage.sv",
  "rtl/prach_pipe_stage.sv", "rtl/prach_fft_stage.sv", "rtl/prach_port_gate.sv", "rtl/prach_ahb_regs.sv",
  "rtl/prach_config_cdc.sv", "rtl/prach_occasion_sequencer.sv", "rtl/prach_tone_generator.sv",
  "rtl/prach_top.sv", "tb/prach_tb_ahb_master.sv", "tb/prach_tb_fft_source.sv", "tb/prach_tb_report_sink.sv",
  "tb/prach_cases_tb.sv"]
plusargs = ["+test=floor", "+test=edge_tie", "+test=last_zone_tie"]
timescale = "1ns/1ps"

# A rotator lane's gate stops following the lag registers, so the gate checks must fail
[[fault]]
name = "rotator_lag_term_dropped"
build = "python3 tests/faults/drop_lag_moving.py"
command = "make --no-print-directory gate-check GATE_CHECK_RUNS=workload"
says = "rotator lane changes behind a closed gate"

# POWER
# Release 3.0 target: no partition's power rises above its release 2.0 figure (the plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 22.89
