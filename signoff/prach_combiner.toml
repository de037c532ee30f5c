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

# A rotator lane's gate stops following the lag registers, so the port-trace comparison must fail
[[fault]]
name = "rotator_lag_term_dropped"
build = "python3 tests/faults/drop_lag_moving.py"
command = "make --no-print-directory port-trace PORT_TRACE_RUNS=workload"
says = "rotator lane changes behind a closed gate"

# POWER
# Release 3.0 target: no partition's power rises above its release 2.0 figure (the plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 22.89
