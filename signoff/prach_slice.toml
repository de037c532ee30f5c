include = "signoff/prach_slice.limits.toml"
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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# Partition port budgets: every port is registered on both sides, and the top's side takes 70% of the period
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The partition has no reset synchronizer, so test_mode has nothing to bypass here; the port keeps the
# scan interface of every partition alike
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer in the partition for test_mode to bypass; the port completes the common scan interface"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "prach_slice_control"
text = ["end else if (run_pass) begin"]
reason = "a skipped pass is always the last pass of its stream, because a zero-root occasion issues one skipped pass a stream, so a pass command that neither runs nor releases never comes"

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
