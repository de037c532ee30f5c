include = ["signoff/prach_slice.limits.toml", "signoff/prach_slice.design.toml"]
design = "designs/prach_slice.json"

[files]
synth = "build/flow/prach_slice/synth/prach_slice.v"
def = "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.def"
gds = "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_slice.sdc"]

# FAULTS IN THE PROJECT'S OWN CHECKS
[[fault]]
name = "bank_b_turned"
build = "python3 tests/faults/turn_bank_b.py"
command = "make --no-print-directory check-targets-prach_slice CHECK_STAGE=place"
says = "FAIL macro orientation"
needs = ["build/flow/prach_slice/prach_slice.place.def"]

[[fault]]
name = "scan_enable_lost"
build = "python3 tests/faults/drop_scan_enable.py"
command = "make --no-print-directory scan-flush-prach_slice"
says = "SCAN FLUSH FAIL prach_slice"
needs = ["build/flow/prach_slice/prach_slice.place.def"]

[[fault]]
name = "register_rewired"
build = "python3 tests/faults/swap_flop_input.py"
command = "make --no-print-directory equiv-prach_slice"
says = "EQUIVALENCE FAIL prach_slice"
needs = ["build/flow/prach_slice/prach_slice.place.def"]

# A lag lane's gate loses its drain, so the gate checks must fail
[[fault]]
name = "lane_drain_cut"
build = "python3 tests/faults/cut_lane_drain.py"
command = "make --no-print-directory gate-check GATE_CHECK_RUNS=workload"
says = "lane datapath change behind a closed gate"

# POWER
# Release 3.0 target: no partition's power rises above its release 2.0 figure (the plan, Power recovery)
[[goal]]
figure = "power_mw"
max = 32.1
